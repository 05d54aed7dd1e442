include = "signoff/qujing.toml"

# Rev2 is the base netlist in a die without the east strip. Its pins are held
# to the delivered base layout. The netlist is not held here: each outline
# stitches its scan chains along its own clock tree, so the scan inputs of
# about 12,300 registers differ; the functional netlist is the same, as the
# floorplan netlists compare equal (make check-rev2) and each layout is proved
# equal to the one synthesized netlist.
[frozen]
start = "build/flow/orfs/results/asap7/qujing/base_eco/6_final.def"
keep = ["pins", "pin_order"]
reason = "rev2 keeps every west, north and south pin of the base at its exact position and in the same order"
