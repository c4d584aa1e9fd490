# Written by tests/cases/floorplan_rect.py, do not edit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN foraker_ela ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 47000 194400 ) ;
ROW ROW_312 asap7sc7p5t 0 84240 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 84510 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 84780 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85050 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85320 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85590 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 85860 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 86670 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 86940 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87210 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 87480 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 87750 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 88020 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 88290 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 88560 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 88830 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 89100 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 89370 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 89640 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 89910 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 90180 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 90450 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 90990 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 91260 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 91530 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 91800 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 92070 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 92340 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 92610 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 92880 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 93150 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 93420 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 93690 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 93960 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 94230 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 94500 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 94770 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95040 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 95310 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 95580 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 95850 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96120 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 96390 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 96660 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 96930 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 97470 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 97740 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 98010 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 98280 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 98550 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 98820 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 99090 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99360 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 99630 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 99900 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t 0 100170 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t 0 100440 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t 0 100710 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t 0 100980 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t 0 101250 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 101520 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t 0 101790 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t 0 102060 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 0 102330 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t 0 102600 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t 0 102870 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t 0 103140 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 103410 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 0 103680 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t 0 103950 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t 0 104220 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t 0 104490 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t 0 104760 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t 0 105030 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t 0 105300 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 105570 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 0 105840 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t 0 106110 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t 0 106380 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t 0 106650 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t 0 106920 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t 0 107190 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t 0 107460 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t 0 107730 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 0 108000 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t 0 108270 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t 0 108540 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t 0 108810 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t 0 109080 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t 0 109350 FS DO 870 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t 0 109620 N DO 870 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t 0 109890 FS DO 890 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - ram_south_west fakeram_256x128 + FIXED ( 1000 0 ) FN ;
    - ram_south_east fakeram_256x128 + FIXED ( 29720 0 ) N ;
    - ram_north_west fakeram_256x128 + FIXED ( 1000 110400 ) FN ;
    - ram_north_east fakeram_256x128 + FIXED ( 29720 110400 ) N ;
    - ram_stray fakeram_256x128 + FIXED ( 20000 100000 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 47500 89910 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 89910 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 89910 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 6000 89910 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 8000 89910 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 10000 89910 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 12000 89910 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 14000 89910 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 16000 89910 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 18000 89910 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 20000 89910 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 22000 89910 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 24000 89910 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 26000 89910 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 28000 89910 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 30000 89910 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 32000 89910 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 34000 89910 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 36000 89910 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 38000 89910 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 40000 89910 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 42000 89910 ) N ;
END COMPONENTS
PINS 75 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 480 194300 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 1440 194300 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 2400 194300 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3360 194300 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4320 194300 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5280 194300 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 6240 194300 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7200 194300 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8160 194300 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 9120 194300 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 10080 194300 ) N ;
    - clk_la + NET clk_la + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 11040 194300 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 12000 194300 ) N ;
    - rst_la_n + NET rst_la_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 12960 194300 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 13920 194300 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 14880 194300 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 15840 194300 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 16800 194300 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 17760 194300 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 18720 194300 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 19680 194300 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 20640 194300 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 21600 194300 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 22560 194300 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 23520 194300 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 24480 194300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 25440 194300 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 26400 194300 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 27360 194300 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 28320 194300 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 29280 194300 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 30240 194300 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 31200 194300 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 32160 194300 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 33120 194300 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 34080 194300 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 35040 194300 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 36000 194300 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 36960 194300 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 37920 194300 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 38880 194300 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 39840 194300 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 40800 194300 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 41760 194300 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 42720 194300 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 43680 194300 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 44640 194300 ) N ;
    - obs0_valid + NET obs0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 188400 ) N ;
    - obs0_tag[0] + NET obs0_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 182400 ) N ;
    - obs1_valid + NET obs1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 164100 ) N ;
    - obs1_tag[0] + NET obs1_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 158100 ) N ;
    - obs2_valid + NET obs2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 139800 ) N ;
    - obs2_tag[0] + NET obs2_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 133800 ) N ;
    - obs3_tag[0] + NET obs3_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 109500 ) N ;
    - obs4_valid + NET obs4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 91200 ) N ;
    - obs4_tag[0] + NET obs4_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 85200 ) N ;
    - obs5_valid + NET obs5_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 66900 ) N ;
    - obs5_tag[0] + NET obs5_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 60900 ) N ;
    - obs6_valid + NET obs6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 42600 ) N ;
    - obs6_tag[0] + NET obs6_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 36600 ) N ;
    - obs7_valid + NET obs7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 18300 ) N ;
    - obs7_tag[0] + NET obs7_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 12300 ) N ;
    - chan_in_req[0] + NET chan_in_req[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 2000 100 ) N ;
    - chan_in_ack[0] + NET chan_in_ack[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 2960 100 ) N ;
    - chan_out_req[0] + NET chan_out_req[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 3920 100 ) N ;
    - chan_out_ack[0] + NET chan_out_ack[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 4880 100 ) N ;
    - chan_in_req[1] + NET chan_in_req[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 5840 100 ) N ;
    - chan_in_ack[1] + NET chan_in_ack[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 6800 100 ) N ;
    - chan_out_req[1] + NET chan_out_req[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 7760 100 ) N ;
    - chan_out_ack[1] + NET chan_out_ack[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 8720 100 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 46900 100960 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 46900 101920 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 46900 102880 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 46000 194300 ) N ;
    - obs3_valid + NET obs3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 139800 ) N ;
END PINS
NETS 75 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( flop_3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - scan_out[6] ( flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8 SI ) + USE SIGNAL ;
    - scan_out[8] ( flop_8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_9 SI ) + USE SIGNAL ;
    - scan_out[9] ( flop_9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_10 SI ) + USE SIGNAL ;
    - scan_out[10] ( flop_10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_11 SI ) + USE SIGNAL ;
    - scan_out[11] ( flop_11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_12 SI ) + USE SIGNAL ;
    - scan_out[12] ( flop_12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_13 SI ) + USE SIGNAL ;
    - scan_out[13] ( flop_13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_14 SI ) + USE SIGNAL ;
    - scan_out[14] ( flop_14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_15 SI ) + USE SIGNAL ;
    - scan_out[15] ( flop_15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( flop_16 SI ) + USE SIGNAL ;
    - scan_out[16] ( flop_16 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( flop_17 SI ) + USE SIGNAL ;
    - scan_out[17] ( flop_17 QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( flop_18 SI ) + USE SIGNAL ;
    - scan_out[18] ( flop_18 QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( flop_19 SI ) + USE SIGNAL ;
    - scan_out[19] ( flop_19 QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( flop_20 SI ) + USE SIGNAL ;
    - scan_out[20] ( flop_20 QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - clk_la ( PIN clk_la ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( flop_20 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_16 SE ) ( flop_17 SE ) ( flop_18 SE ) ( flop_19 SE ) ( flop_20 SE ) + USE SIGNAL ;
    - rst_la_n ( PIN rst_la_n ) + USE SIGNAL ;
    - rst_ring_n ( PIN rst_ring_n ) + USE SIGNAL ;
    - obs0_valid ( PIN obs0_valid ) + USE SIGNAL ;
    - obs0_tag[0] ( PIN obs0_tag[0] ) + USE SIGNAL ;
    - obs1_valid ( PIN obs1_valid ) + USE SIGNAL ;
    - obs1_tag[0] ( PIN obs1_tag[0] ) + USE SIGNAL ;
    - obs2_valid ( PIN obs2_valid ) + USE SIGNAL ;
    - obs2_tag[0] ( PIN obs2_tag[0] ) + USE SIGNAL ;
    - obs3_tag[0] ( PIN obs3_tag[0] ) + USE SIGNAL ;
    - obs4_valid ( PIN obs4_valid ) + USE SIGNAL ;
    - obs4_tag[0] ( PIN obs4_tag[0] ) + USE SIGNAL ;
    - obs5_valid ( PIN obs5_valid ) + USE SIGNAL ;
    - obs5_tag[0] ( PIN obs5_tag[0] ) + USE SIGNAL ;
    - obs6_valid ( PIN obs6_valid ) + USE SIGNAL ;
    - obs6_tag[0] ( PIN obs6_tag[0] ) + USE SIGNAL ;
    - obs7_valid ( PIN obs7_valid ) + USE SIGNAL ;
    - obs7_tag[0] ( PIN obs7_tag[0] ) + USE SIGNAL ;
    - chan_in_req[0] ( PIN chan_in_req[0] ) + USE SIGNAL ;
    - chan_in_ack[0] ( PIN chan_in_ack[0] ) + USE SIGNAL ;
    - chan_out_req[0] ( PIN chan_out_req[0] ) + USE SIGNAL ;
    - chan_out_ack[0] ( PIN chan_out_ack[0] ) + USE SIGNAL ;
    - chan_in_req[1] ( PIN chan_in_req[1] ) + USE SIGNAL ;
    - chan_in_ack[1] ( PIN chan_in_ack[1] ) + USE SIGNAL ;
    - chan_out_req[1] ( PIN chan_out_req[1] ) + USE SIGNAL ;
    - chan_out_ack[1] ( PIN chan_out_ack[1] ) + USE SIGNAL ;
    - ring_in_data[0] ( PIN ring_in_data[0] ) + USE SIGNAL ;
    - ring_out_valid ( PIN ring_out_valid ) + USE SIGNAL ;
    - ring_out_data[0] ( PIN ring_out_data[0] ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
    - obs3_valid ( PIN obs3_valid ) + USE SIGNAL ;
END NETS
END DESIGN
