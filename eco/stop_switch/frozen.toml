# ECO 3 is metal only: against the spares revision's signed-off database, the
# cells and their places, fill included, the clock tree, the pins and the
# outline stay, and so do the Metal5, Via4, TopVia1 and TopMetal1 masks.
[frozen]
start = "$flow_work/results/ihp-sg13g2/molding_tpd/eco/6_final.odb"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "the change rewires spare and existing cells on Metal1 to Metal4 and Via1 to Via3 only, with every other net's wiring held as signed off"
