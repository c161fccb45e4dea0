# SHIFT CLOCK
# The tree builder stops on a second clock at the same port (CTS-0114), and one tree serves
# both. clk_shift is dropped here and comes back when the hook after the tree reads the SDC.
delete_clock [get_clocks clk_shift]
