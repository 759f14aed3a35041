# The fast view without its rst_n pin
# expect: lib_pins

package["xbar_top_ff.lib"] = package["xbar_top_ff.lib"].replace('pin("rst_n")', 'pin("rst_x")')
