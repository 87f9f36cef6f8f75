run,id,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,synth-depth32,synthesis,1,,,,,11222,78054
002,synth-depth24,synthesis,12,,,,,9350,63514
003,synth-depth32-high,synthesis,1,,,,,10958,72903
004,synth-depth24-high,synthesis,3,,,,,9281,61541
005,synth-depth27-high,synthesis,5,,,,,9955,66475
006,synth-depth32-high-2310,synthesis,1,,,,,11144,75416
007,place-depth32-dispatch-by-half,placement,71,0,,0,,13242,
008,place-depth32-dispatch-by-channel,placement,78,0,,0,,,84944
009,place-depth32-second-netlist,placement,82,0,,0,,13295,88488
007,synth-depth24-default,synthesis,1,,,,,9501,64271
008,synth-depth24-needed-arms,synthesis,2,,,,,9492,64355
010,place-depth24-first-grid,placement,82,0,,0,,,
011,place-depth24,placement,74,0,,0,,11584,75920
