run,stage,core_clk_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,instances,record
synth-queue16,synthesis,-138.1,-16951.8,,,,15418.0,55430,queue_size.rst
synth-queue8,synthesis,-85.7,-14228.6,,,,14346.8,48202,queue_size.rst
synth-queue9,synthesis,-109.3,-17384.9,,,,14483.5,49026,queue_size.rst
synth-queue10,synthesis,-121.7,-15375.8,,,,14676.8,50563,queue_size.rst
synth-queue11,synthesis,-67.6,-10379.7,,,,14782.8,51092,queue_size.rst
place-trial,detailed placement,47.8,0.0,25.2,0.0988,not routed,16175,59573,placement_trial.rst
place-1,detailed placement,39.5,0.0,26.2,0.0989,not routed,16202,59816,placement_trial.rst
synth-queue10-rtl2,synthesis,-72.6,-10624.4,,,,14658.7,50547,placement_trial.rst
place-2,detailed placement,27.4,0.0,25.8,0.0994,not routed,16155,59741,placement_trial.rst
synth-default10,synthesis,,,,,,14610.2,49319,place_final_rtl.rst
place-3,detailed placement,33.7,0.0,26.7,0.0988,not routed,16163,58631,place_final_rtl.rst
route-1,GDS,75.6,0.0,12.5,,109,16447,57073,first_full_pass.rst
route-2,GDS,47.3,0.0,12.3,,0,16459,56941,first_full_pass.rst
route-3,GDS,87.7,0.0,12.1,,0,16514,57699,first_full_pass.rst
route-4,GDS,34.0,0.0,12.4,,,,,closure.rst
route-5,GDS,53.6,0.0,10.8,,0,16460,57431,closure.rst
release-1,GDS,53.6,0.0,10.8,,0,16460,57431,closure.rst
base-1,final,47.2,,10.9,,,,,release_1_1.rst
rebuild-11,final,21.4,,12.6,,,,,release_1_1.rst
eco-1,GDS,53.6,0.0,10.8,,0,16498,57846,release_1_1.rst
release-11,GDS,53.6,0.0,10.8,,0,16498,57846,release_1_1.rst
rel11-build,final,,,,,,16498,57846,release_1_2.rst
flow-12,final,27.8,,12.6,,,,,release_1_2.rst
signoff-12,GDS,41.1,0.0,12.4,,0,16619,59194,release_1_2.rst
release-12,GDS,41.1,0.0,12.4,,0,16619,59194,release_1_2.rst
trial-13,placement,,,,,,16316,56290,release_1_3.rst
rel12-build,final,,,,,,16619,59194,release_1_3.rst
flow-13,final,76.2,0.0,10.8,,,16631,59638,release_1_3.rst
signoff-13,GDS,89.4,0.0,10.4,,0,16631,59638,release_1_3.rst
release-13,GDS,89.4,0.0,10.4,,0,16631,59638,release_1_3.rst
rel13-ws,final,,,,,,16631,59638,release_1_3_1.rst
eco-131,final,80.3,0.0,,,,16631,59638,release_1_3_1.rst
signoff-131,GDS,89.5,0.0,10.4,,0,16631,59638,release_1_3_1.rst
release-131,GDS,89.5,0.0,10.4,,0,16631,59638,release_1_3_1.rst
layout-14,final,27.6,0.0,10.2,,,16621,59541,release_1_4.rst
timing-14,final,36.1,0.0,9.7,,,16621,59541,release_1_4.rst
signoff-14,GDS,36.1,0.0,9.7,,0,16621,59541,release_1_4.rst
release-14,GDS,36.1,0.0,9.7,,0,16621,59541,release_1_4.rst
layout-15a,final,16.0,0.0,32.8,,,,,release_1_5.rst
ws15,GDS,30.4,0.0,12.3,,0,,,release_1_5.rst
layout-15,final,14.8,0.0,29.9,,,16814,60950,release_1_5.rst
release-15,GDS,21.3,0.0,12.2,,0,16814,60950,release_1_5.rst
layout-15b,final,13.5,0.0,26.0,,,16824,59694,release_1_5.rst
ws15b,GDS,24.3,0.0,12.4,,,16824,59694,release_1_5.rst
release-15b,GDS,24.3,0.0,12.4,,0,16824,59694,release_1_5.rst
layout-16a,final,6.3,0.0,27.9,,,16632,,release_1_6.rst
ws16a,GDS,13.4,0.0,10.3,,,16632,,release_1_6.rst
release-16,GDS,13.4,0.0,9.8,,0,16674,58515,release_1_6.rst
ws16,final,7.0,0.0,10.0,,,16674,58515,release_1_7.rst
ws17d,final,1.4,0.0,12.6,,,16838,60192,release_1_7.rst
ws17d-slack,final,19.9,0.0,12.4,,,16838,60192,release_1_7.rst
release-17,GDS,19.9,0.0,12.4,,0,16838,60192,release_1_7.rst
ws18,final,4.2,0.0,12.3,,,,,release_1_8.rst
ws18-slack,final,19.1,0.0,12.2,,,,,release_1_8.rst
ws18b,final,7.5,0.0,12.4,,,16769,60051,release_1_8.rst
release-18,GDS,14.6,0.0,12.0,,0,16769,60051,release_1_8.rst
