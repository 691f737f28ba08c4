# the floorplan and the repair after placement run no set_dont_use of their own
set_dont_use $::env(DONT_USE_CELLS)
