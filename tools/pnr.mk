# Layout tool run

# Pin the thread count, since a layout run repeats exactly only at a fixed count
PNR_THREADS := 8
PNR_HOOKS := tools/pnr_clock_layers.tcl
PNR_RUN = PNR_CLOCK_LAYER_HOOK=$(PNR_HOOKS) $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
