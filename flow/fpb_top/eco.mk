# settings of the ECO on the routed top, with the fill cells of the released top
ECO_FILL_CELLS := $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(vt)))
# Margins of the ECO's repair, in ps of the top's own reading on extracted parasitics, as for the released top's
# repair after routing; a delay cell costs about 37 ps of setup at SS.
ECO_SETUP_MARGIN_PS := 20
ECO_HOLD_MARGIN_PS := 18
ECO_SETUP_FLOOR_PS := 40
ECO_HOLD_CELL := HB1xp67_ASAP7_75t_R
# The router's results follow its thread count, so the ECO runs at a fixed one.
ECO_THREADS := 8
