# The view obstructs the chip's M8
# expect: lef_chip_layers

lef = package["xbar_top.lef"]
start = lef.index("    LAYER M7", lef.index("\n  OBS"))
package["xbar_top.lef"] = lef[:start] + "    LAYER M8 ;\n      RECT 0.0000 0.0000 400.0000 312.0000 ;\n" + lef[start:]
