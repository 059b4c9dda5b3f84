run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
rtl-flow-1,2026-12-25,place,-142.7,-91727.2,18.0,0.098,not routed,41030,102252
rtl-cts-trial-1,2026-12-25,cts-trial,-176.5,-135367.7,-17.0,0.098,not routed,41150,102851
rtl-flow-2,2026-12-25,place,-143.4,-74984.1,18.6,0.099,not routed,40930,101337
rtl-cts-trial-2,2026-12-25,cts-trial,-181.2,-112914.4,-17.9,0.099,not routed,41048,101863
rtl-equiv-1,2026-12-25,equiv,,,,,,39295,102827
rtl-equiv-bad-1,2026-12-25,equiv,,,,,,39295,102827
rtl-flow-3,2026-12-25,place,17.7,0.0,17.8,not routed,not routed,39834,106217
rtl-cts-trial-3,2026-12-25,cts-trial,-4.6,-4.6,-18.2,not routed,not routed,,
rtl-xcheck-1,2026-12-25,xcheck,,,,,,,
rtl-bench-1,2026-12-25,bench,,,,,,,
rtl-scan-gates-1,2026-12-25,scan-gates,,,,,,,106217
pd-cts-1,2026-12-25,cts,23.1,0.0,10.1,not routed,not routed,40368,113360
pd-route-fail-1,2026-12-25,route,22.7,0.0,10.1,0,1206,40584,
pd-route-1,2026-12-25,route,18.0,0.0,10.1,0,0,40579,115168
pd-final-1,2026-12-25,final,22.9,0.0,8.8,0,0,40579,115168
signoff-1,2026-12-25,signoff,22.9,0.0,8.8,0,0,40579,115168
grid-1,2026-12-26,ir,,,,,,,
pd-final-2,2026-12-26,final,23.2,0.0,1.6,0,0,40694,103367
signoff-check-2,2026-12-26,signoff --only,29.4,0.0,-17.1,0,0,40694,103344
pd-final-3,2026-12-26,final,28.9,0.0,7.6,0,0,40738,104553
signoff-check-3,2026-12-26,signoff --only,33.7,0.0,6.7,,,,
pd-final-4,2026-12-26,final,33.2,0.0,14.6,0,0,40819,104543
signoff-check-4,2026-12-26,signoff --only,37.9,0.0,13.9,,,,
pd-final-5,2026-12-26,final,33.2,0.0,14.7,0,0,40818,104531
signoff-check-5,2026-12-26,signoff --only,38.3,0.0,13.7,,,,
pd-final-6,2026-12-26,final,30.7,0.0,14.6,0,0,40802,104539
signoff-check-6,2026-12-26,signoff --only,35.0,0.0,13.1,,,,
signoff-2,2026-12-26,signoff,35.0,0.0,13.1,0,0,40802,104516
power-map-1,2026-12-26,power map,,,,,,,
fp-1,2026-12-26,final,27.0,0.0,12.9,0,0,40855,105611
fp-1-ir,2026-12-26,ir,,,,,,,
power-map-2,2026-12-26,power map,,,,,,,
fp-2,2026-12-26,floorplan,,,,,,,
pd-final-7,2026-12-26,final,24.9,0.0,14.5,0,0,41283,108690
signoff-check-7,2026-12-26,signoff --only,38.4,0.0,14.1,,,,
signoff-3,2026-12-26,signoff,38.4,0.0,14.1,0,0,41283,108667
signoff-4,2026-12-26,signoff --release,38.4,0.0,14.1,0,0,41283,108667
eco-path-1,2026-12-26,eco,24.9,0.0,14.5,0,0,41283,108690
eco-path-2,2026-12-26,eco,24.9,0.0,14.5,0,0,41283,108690
signoff-5,2026-12-26,signoff --record,38.4,0.0,14.1,0,0,41283,108667
signoff-6,2026-12-26,signoff --release,38.4,0.0,14.1,0,0,41283,108667
hold-1,2026-12-26,final,31.0,0.0,13.2,-,0,40667,101198
hold-2,2026-12-26,final,28.9,0.0,10.3,-,-,-,102847
hold-3,2026-12-26,cts,-,-,-,-,not routed,-,-
hold-4,2026-12-26,final,21.4,0.0,12.9,-,-,40610,100064
hold-5,2026-12-26,final,24.1,0.0,11.8,-,0,-,101530
hold-6,2026-12-26,cts,-,-,-,-,not routed,-,-
hold-7,2026-12-26,final,21.9,0.0,12.8,-,-,-,101574
hold-8,2026-12-26,final,29.9,0.0,12.0,-,-,-,101322
hold-9,2026-12-26,final,23.8,0.0,11.3,-,-,40730,102489
hold-10,2026-12-26,final,26.1,0.0,9.4,-,-,40723,102314
hold-11,2026-12-26,final,24.3,0.0,9.5,-,-,-,-
hold-12,2026-12-26,final,26.9,0.0,8.4,-,-,40726,102392
hold-13,2026-12-26,route,-,-,-,-,not routed,-,-
hold-14,2026-12-26,final,32.4,0.0,9.5,-,-,40762,102473
signoff-7,2026-12-26,signoff --record (stopped),-,-,-,-,-,-,-
signoff-8,2026-12-26,signoff --record,39.5,0.0,9.0,0,0,40762,102450
signoff-9,2026-12-26,signoff --release (unfinished here),-,-,-,-,-,-,-
power-1,2026-12-27,final,29.3,0.0,7.0,-,0,40637,101903
power-2,2026-12-27,final,29.0,0.0,9.8,-,0,40649,102151
power-3,2026-12-27,final,28.5,0.0,7.3,-,0,40636,101894
power-4,2026-12-27,final,29.3,0.0,8.1,-,0,40659,101625
power-5,2026-12-27,final,22.4,0.0,7.0,-,0,40642,101330
signoff-10,2026-12-27,signoff --record,30.9,0.0,7.5,0,0,40642,101307
signoff-11,2026-12-27,signoff --release,30.9,0.0,7.5,0,0,40642,101307
fast-1,2026-12-27,final,-7.7,-92.5,9.5,-,0,40877,104080
fast-2,2026-12-27,final,17.0,0.0,8.2,-,0,40708,103190
fast-3,2026-12-27,final,16.7,0.0,9.7,-,0,40193,97057
fast-4,2026-12-27,final,20.0,0.0,5.6,-,0,40709,103303
signoff-12,2026-12-27,signoff --record,23.0,0.0,9.5,0,0,40193,97034
signoff-13,2026-12-27,signoff --release,23.0,0.0,9.5,0,0,40193,97034
signoff-14,2026-12-27,signoff --record (standard grade),112.2,0.0,9.5,0,0,40193,97034
signoff-15,2026-12-27,signoff --release (standard grade),112.2,0.0,9.5,0,0,40193,97034
vcg16-flush-1,2026-12-28,flush test at NUM_VCG = 16,,,,,,,
vcg16-bench-1,2026-12-28,bench at NUM_VCG = 16,,,,,,,
vcg16-synth-1,2026-12-28,synth at NUM_VCG = 16,,,,,,38538,95484
ci-1,2026-12-28,ci (make ci in a clean checkout),,,,,,,
signoff-16,2026-12-28,signoff --record,23.0,0.0,9.5,0,0,40193,97034
signoff-17,2026-12-28,signoff --record (standard grade),112.2,0.0,9.5,0,0,40193,97034
ci-2,2026-12-28,ci (make ci in a clean checkout),,,,,,,
signoff-18,2026-12-28,signoff --release (standard grade),112.2,0.0,9.5,0,0,40193,97034
frame-order-function,2026-12-28,function (standard grade: bench 17 of 17; coverage 100% lines and 98.8% branches; mutants 29 of 30),,,,,,,
ci-3,2026-12-28,ci (make ci in a clean checkout),,,,,,,
frame-order-function-fast,2026-12-28,function (faster grade: SIGNOFF PARTIAL; open only test=one_vcg and test=flush with coverage and mutants; as listed),,,,,,,
signoff-19,2026-12-28,signoff --release (standard grade),112.2,0.0,9.5,0,0,40193,97034
