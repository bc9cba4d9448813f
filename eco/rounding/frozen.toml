# Written by flow/eco_netlist/frozen.py from the netlist ECO's report of the
# variants rounding; 144 removed cells and 8 new flip-flops.
[frozen]
start = "$flow_work/results/ihp-sg13g2/molding_tpd/eco/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = [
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
    "_46950_",
    "_46951_",
    "_46952_",
    "_46953_",
    "_46954_",
    "_46955_",
    "_46956_",
    "_46957_",
    "_46958_",
    "_46959_",
    "_46960_",
    "_46961_",
    "_46962_",
    "_46963_",
    "_46964_",
    "_46965_",
    "_46966_",
    "_46967_",
    "_46968_",
    "_46969_",
    "_46970_",
    "_46971_",
    "_47039_",
    "_47040_",
    "_47041_",
    "_47042_",
    "_47043_",
    "_47044_",
    "_47045_",
    "_47046_",
    "_47047_",
    "_47048_",
    "_47049_",
    "_47050_",
    "_47051_",
    "_47052_",
    "_47053_",
    "_47054_",
    "_47055_",
    "_47056_",
    "_47057_",
    "_47058_",
    "_47059_",
    "_47060_",
    "_47061_",
    "_47062_",
    "_47063_",
    "_47064_",
    "_47065_",
    "_47066_",
    "_47067_",
    "_47068_",
    "_47069_",
    "_47070_",
    "_47071_",
    "_47072_",
    "_47073_",
    "_47074_",
    "_47075_",
    "_47076_",
    "_47077_",
    "_47078_",
    "_47079_",
    "_47080_",
    "_47081_",
    "_47082_",
    "_47083_",
    "_47084_",
    "_47085_",
    "_47086_",
    "_47087_",
    "_47088_",
    "_47089_",
    "_47090_",
    "_47091_",
    "_47092_",
    "_47093_",
    "_47094_",
    "_47095_",
    "_47096_",
    "_47097_",
    "_47098_",
    "_47099_",
    "_47100_",
    "_47101_",
    "_47102_",
    "_47103_",
    "_47104_",
    "_47105_",
    "_47106_",
    "_47107_",
    "_47108_",
    "_47109_",
    "_47110_",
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
