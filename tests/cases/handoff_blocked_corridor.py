# An M7 obstruction across the first corridor
# expect: lef_corridors

lef = package["xbar_top.lef"]
start = lef.index("    LAYER M7", lef.index("\n  OBS"))
package["xbar_top.lef"] = lef[:start] + "    LAYER M7 ;\n      RECT 20.0000 0.0000 30.0000 312.0000 ;\n" + lef[start:]
