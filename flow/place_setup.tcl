# Timing repair after placement reads no cell lists of its own.
set_dont_use $::env(DONT_USE_CELLS)

# A tie cell abutting some cells breaks the poly spacing rule (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
