# Written by flow/eco_netlist/frozen.py from the netlist ECO's report of the
# variants rounding; 144 removed cells and 8 new flip-flops.
[frozen]
start = "$flow_work/results/ihp-sg13g2/molding_tpd/eco/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
    "_46702_",
    "_46703_",
    "_46704_",
    "_46705_",
    "_46706_",
    "_46707_",
    "_46708_",
    "_46709_",
    "_46710_",
    "_46711_",
    "_46712_",
    "_46713_",
    "_46714_",
    "_46715_",
    "_46716_",
    "_46717_",
    "_46718_",
    "_46719_",
    "_46720_",
    "_46721_",
    "_46722_",
    "_46723_",
    "_46724_",
    "_46725_",
    "_46726_",
    "_46727_",
    "_46728_",
    "_46729_",
    "_46730_",
    "_46731_",
    "_46732_",
    "_46733_",
    "_46734_",
    "_46735_",
    "_46736_",
    "_46737_",
    "_46738_",
    "_46739_",
    "_46740_",
    "_46741_",
    "_46742_",
    "_46743_",
    "_46744_",
    "_46745_",
    "_46746_",
    "_46747_",
    "_46748_",
    "_46749_",
    "_46750_",
    "_46751_",
    "_46752_",
    "_46753_",
    "_46754_",
    "_46755_",
    "_46756_",
    "_46757_",
    "_46758_",
    "_46759_",
    "_46760_",
    "_46761_",
    "_46762_",
    "_46763_",
    "_46764_",
    "_46765_",
    "_46766_",
    "_46767_",
    "_46768_",
    "_46769_",
    "_46770_",
    "_46771_",
    "_46772_",
    "_46773_",
    "_46865_",
    "_46866_",
    "_46867_",
    "_46868_",
    "_46869_",
    "_46870_",
    "_46871_",
    "_46872_",
    "_46873_",
    "_46874_",
    "_46875_",
    "_46876_",
    "_46877_",
    "_46878_",
    "_46879_",
    "_46880_",
    "_46881_",
    "_46882_",
    "_46883_",
    "_46884_",
    "_46885_",
    "_46886_",
    "_46887_",
    "_46888_",
    "_46889_",
    "_46890_",
    "_46891_",
    "_46892_",
    "_46893_",
    "_46894_",
    "_46895_",
    "_46896_",
    "_46897_",
    "_46898_",
    "_46899_",
    "_46900_",
    "_46901_",
    "_46902_",
    "_46903_",
    "_46904_",
    "_46905_",
    "_46906_",
    "_46907_",
    "_46908_",
    "_46909_",
    "_46910_",
    "_46911_",
    "_46912_",
    "_46913_",
    "_46914_",
    "_46915_",
    "_46916_",
    "_46917_",
    "_46918_",
    "_46919_",
    "_46920_",
    "_46921_",
    "_46922_",
    "_46923_",
    "_46924_",
    "_46925_",
    "_46926_",
    "_46927_",
    "_46928_",
    "_46929_",
    "_46930_",
    "_46931_",
    "_46932_",
    "_46933_",
    "_46934_",
    "_46935_",
    "_46936_",
    "lane[0].u_lane.u_emit.stage_extrinsic[0][0]$_DFF_P_",
    "lane[0].u_lane.u_emit.stage_extrinsic[1][0]$_DFF_P_",
    "lane[0].u_lane.u_emit.stage_extrinsic[2][0]$_DFF_P_",
    "lane[0].u_lane.u_emit.stage_extrinsic[3][0]$_DFF_P_",
    "lane[1].u_lane.u_emit.stage_extrinsic[0][0]$_DFF_P_",
    "lane[1].u_lane.u_emit.stage_extrinsic[1][0]$_DFF_P_",
    "lane[1].u_lane.u_emit.stage_extrinsic[2][0]$_DFF_P_",
    "lane[1].u_lane.u_emit.stage_extrinsic[3][0]$_DFF_P_",
]
reason = "the netlist ECO removes the old fan-in cones of the changed registers and adds flip-flops on existing clock leaves; the SRAMs, the other cells, the clock tree and the TopMetal1 supply straps stay as signed off"
