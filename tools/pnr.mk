# Layout tool run

# Pin the thread count, since a layout run repeats exactly only at a fixed count
PNR_THREADS := 8
PNR_RUN = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit
