set_opt_config -close_reachable 1
# The macros set the die, and after placement the rows' free area is about
# 0.5 mm2, nine tenths of the cells' area, so the setup repair after
# placement may spend more area on slack than its default trade: at the
# default it stopped 6 ps short of the placement stage margin, on a
# multiplier path of the engine (trial closure-10).
set_opt_config -area_per_period 10
