# The tile is a hardened macro: its instances stay, with the ports of its RTL, and its contents go.
# Black-boxing after elaboration keeps the generate indices of the tile's RTL off its instances.
# The reader gives each tile instance a module of its own, so all are mapped back to one dpp_tile.
set tile_modules [tee -q -s result.string select -list {dpp_tile$*}]
blackbox {dpp_tile$*}
yosys rename [lindex $tile_modules 0] dpp_tile
chtype -set dpp_tile {t:dpp_tile$*}
hierarchy -top dpp_top
