# Layout tool run

# Pin the thread count, since a layout run repeats exactly only at a fixed count
PNR_THREADS := 8
PNR_HOOKS := tools/pnr_clock_layers.tcl
PNR_RUN = PNR_CLOCK_LAYER_HOOK=$(PNR_HOOKS) $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

# Release 2.0 runs beside the 1.x layouts in CI, at a count of its own
RECT_PNR_THREADS := 6
RECT_PNR_RUN = PNR_CLOCK_LAYER_HOOK=$(PNR_HOOKS) $(PNR_TOOL) -threads $(RECT_PNR_THREADS) -no_splash -exit
