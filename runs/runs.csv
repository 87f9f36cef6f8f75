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
010,place-depth24-first-grid,placement,82,0,,0,,,
011,place-depth24,placement,74,0,,0,,11584,75920
013,synth-depth24-default,synthesis,1,,,,,9501,64271
014,synth-depth24-needed-arms,synthesis,2,,,,,9492,64355
015,cts-depth24,clock tree,54,0,15,,,15029,
016,route-depth24-first,detailed route,,,,0,854,,
017,route-macro-nets-first,detailed route,,,,0,858,,
018,route-off-track,detailed route,,,,0,854,,
019,route-via-in-pin,detailed route,,,,0,854,,
020,route-m5-cut-at-pin-edges,detailed route,,,,0,1069,,
021,route-m5-cut-over-macros,detailed route,,,,0,1016,,
022,route-m5-cut-over-row,detailed route,,,,0,852,,
023,route-pin-edge-bands,detailed route,33,0,9,0,0,15193,83546
024,eco-shift-reset-hold,eco,33,0,17,0,0,15291,84800
025,route-after-reset-bypass,eco,43,0,16,0,0,15473,85549
026,signoff-first-routed,sign-off,48,0,16,0,0,12295,85549
027,signoff-record,sign-off,48,0,16,0,0,12295,85549
028,stride-read-regions,placement,82,0,,0,,11677,80802
029,clock-trunk-six-taps,eco,38,0,13,0,0,15549,85585
030,signoff-trunk,sign-off,52,0,7,0,0,12371,85585
031,kit-update-eco,sign-off,36,0,13,0,0,12371,85587
032,bank-regions-trial-failed,power grid,,,,,,,
033,clock-five-taps,eco,9,0,13,0,0,15510,85585
034,clock-builder-tree-same-placement,eco,71,0,15,0,0,15334,
035,signoff-stopped-tap-name-clash,sign-off,,,,,,,85585
036,eco-frozen-placement-failed,sign-off,,,,,,,85587
037,flow-signoff-correlation-run030,timing,38,0,11,0,0,15549,85585
038a,synth-pre-update-cells,synthesis,5,,,,,9593,65602
038b,place-unseeded-bank1-east,placement,54,0,,,,,
038c,place-clamped-incremental,global route,,,,86,,,
038d,place-clamped-scratch,global route,,,,1,,,
038e,place-held-columns,eco,26,0,15,0,0,15880,91925
038f,trunk-own-half-buffers,eco,-45,,14,0,0,15865,
038g,stride-gates-in-channels,eco,-96,,15,0,0,15818,
038h,setup-aim-45,eco,43,0,15,0,0,,91975
039,clean-make-signoff-a07734b,sign-off,41,0,13,0,0,12702,91925
040,partial-signoff-setup-aim-45,sign-off,58,0,14,0,0,,91975
041a,first-stages-by-name-route-hold-20,eco,27,0,19,0,338,,
041b,repair-stage-hold-margin-5,eco,49,0,7,0,226,,
041c,three-hold-passes-global-route,eco,9,0,9,0,239,,
041d,shift-scenes-extracted,eco,49,0,7,0,0,15672,86911
041e,partial-signoff-shift-scenes-extracted,sign-off,62,0,7,0,0,,86911
041f,eco-held-sizes,eco,26,0,6,0,0,15672,86914
042,clean-make-signoff-078168f,sign-off,62,0,7,0,0,12494,86911
042e,clean-make-signoff-078168f-eco,sign-off,39,0,6,0,0,,86914
043a,own-balanced-trunk,eco,47,0,9,0,0,15664,88483
043b,stride-gates-at-pins,eco,46,0,14,0,0,15742,87738
043c,gate-copy-per-column,eco,47,0,16,0,0,15744,88192
043d,taps-at-sink-centre,eco,46,0,9,0,0,15674,88350
044a,eco-round-hold-margin-12,eco,49,0,14,0,0,15750,87831
044,clean-make-signoff-db9f59d,sign-off,59,0,14,0,0,12573,87831
044e,clean-make-signoff-db9f59d-eco,sign-off,38,0,15,0,0,,87834
047a,release-make-signoff-a253336-stopped,sign-off,,,,,,,
047b,release-record-make-signoff-565787e-refused,gds,,,,,,,
047,release-make-signoff-565787e,sign-off,59,0,14,0,0,12573,87831
047e,release-make-signoff-565787e-eco,sign-off,38,0,15,0,0,,87834
048a,lis_900-synthesis,synthesis,0,,,,,9608,65448
048b,lis_900-placement,placement,70,0,,,,14745,80394
048c,lis_900-clock-tree,clock tree,16,0,15,,,15375,
048d,lis_900-global-route,global route,-90,,-5,0,,,
048e,lis_900-routed,eco,12,0,15,0,0,15793,91166
048f,lis_900-partial-signoff-port-buffer-missing,sign-off,20,0,,0,0,,91166
048,lis_900-record,sign-off,19,0,13,0,0,12615,91166
050,release-1.0-make-signoff-cea35da,sign-off,59,0,14,0,0,12573,87831
051,make-signoff-900-f55f8a2,sign-off,19,0,13,0,0,12615,91166
050e,release-1.0-make-signoff-cea35da-eco-repeated,sign-off,38,0,15,0,0,,87834
048g,lis-rebuild-scan-en-bound-always-taken-back,placement,95,0,,,,,
050k,release-1.0-make-signoff-cea35da-eco-out-of-memory,sign-off,,,,,,,
052,spare-base-first-layout,sign-off,52,0,11,0,0,12945,91480
052b,spare-base-slew-drivers-sized,sign-off,52,0,12,0,0,12946,91480
053,metal-eco-first-layout-electrical,sign-off,,,,0,0,,91480
053b,metal-eco-spare-buffers,sign-off,52,0,11,0,0,12946,91480
052c,clean-clone-90b75f8-lis-and-lis_900-layouts-byte-identical,routing,,,,0,0,,
054k,clean-clone-71ffeca-stopped-lock-not-compared,sign-off,,,,,,,
054,clean-make-signoff-900-eco-71ffeca-spares,sign-off,52,0,12,0,0,12946,91480
054e,clean-make-signoff-900-eco-71ffeca-eco,sign-off,52,0,11,0,0,12946,91480
055,clean-make-signoff-900-71ffeca,sign-off,19,0,13,0,0,12615,91166
056,clean-make-signoff-71ffeca,sign-off,59,0,14,0,0,12573,87831
056e,clean-make-signoff-71ffeca-eco,sign-off,38,0,15,0,0,,87834
057,reserve-floor-21-bench,bench,,,,,,,65973
058a,channels-only-routing,detailed route,-42,,-18,0,181,,
058,m6-over-stride-row-at-70-percent,detailed route,-44,,-2,0,0,,
059a,lis-layout-4b12232,eco,45,0,13,0,0,15798,89634
059,make-signoff-4b12232-audit-timed-out,sign-off,56,0,12,0,0,,89634
060a,lis_900-first-layout-port-spread-145ps,eco,45,0,18,0,0,,
060b,lis_900_spares-first-layout,eco,44,0,17,0,0,,
060c,lis_900-gated-branches-in-group,eco,41,0,19,0,0,15960,90343
060,lis_900_spares-gated-branches-in-group,eco,46,0,19,0,0,16048,93182
061,make-signoff-9ef0dd6-cut-off-by-restart,sign-off,,,,,,,
062a,metal-eco-rebuilt-base,eco,,,,0,0,,
062b,lis_900-partial-signoff,sign-off,51,0,16,0,0,,90343
062,lis_900_eco-partial-signoff,sign-off,53,0,18,0,0,,
063,clean-make-signoff-1714a06-lis,sign-off,56,0,12,0,0,12711,89634
063e,clean-make-signoff-1714a06-lis_eco-slew-one-pin,sign-off,38,0,11,0,0,12712,89656
063f,lis_eco-slew-sizing-partial-signoff,sign-off,36,0,11,0,0,,89656
063g,lis_900-whole-signoff,sign-off,51,0,16,0,0,12878,90343
063h,lis_eco-slew-sizing-whole-signoff,sign-off,36,0,11,0,0,12712,89656
063i,lis_900_spares-whole-signoff,sign-off,52,0,18,0,0,12969,93182
063j,lis_900_eco-whole-signoff,sign-off,53,0,18,0,0,,93182
064,clean-signoff-183f1e7-lis,sign-off,56,0,12,0,0,12711,89634
064e,clean-signoff-183f1e7-lis_eco,sign-off,36,0,11,0,0,12712,89656
064g,clean-signoff-900-183f1e7-lis_900,sign-off,51,0,16,0,0,12878,90343
064i,clean-signoff-900-eco-183f1e7-lis_900_spares,sign-off,52,0,18,0,0,12969,93182
064j,clean-signoff-900-eco-183f1e7-lis_900_eco,sign-off,53,0,18,0,0,,93182
