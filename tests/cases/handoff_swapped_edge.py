# rst_n listed on the west edge in the pin order
# expect: pin_sides

lines = package["xbar_top_pins.txt"].splitlines()
package["xbar_top_pins.txt"] = "\n".join(
    line.replace("south", "west", 1) if line.split()[2:3] == ["rst_n"] else line for line in lines)
