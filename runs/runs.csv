run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct
r01,2026-12-24,7e64f98,synth,,,,,,22591,184738,
r02-l2,2026-12-24,efeb963,synth,,,,,,19121,154087,
r02-l3,2026-12-24,efeb963,synth,,,,,,22815,185570,
r02-l4,2026-12-24,efeb963,synth,,,,,,25588,206904,
r03,2026-12-25,5fa912f,floorplan,,,,,,21934,184738,47.5
r04,2026-12-25,3acc169,place,-0.8,-0.8,32.3,,,13821,115260,50.6
r05,2026-12-25,2120694,place,0.7,0.0,31.9,,,12917,101177,48.3
r06,2026-12-25,2120694,groute (trial),-32,-1685,10.0,0,,,119011,
r07,2026-12-25,0b6cfc5,place,27.0,0.0,,,,12653,98303,50.8
r08,2026-12-25,0b6cfc5,cts,0.37,0.0,10.0,,,,,
r08-grt,2026-12-25,0b6cfc5,groute,,,,0,,,,
r09-cts,2026-12-25,2b29386,cts + hold steps,4.4,0.0,10.0,,,,,
r09-grt,2026-12-25,2b29386,groute,1.15,0.0,5.1,0,,13055,103977,51.9
r09-drt1,2026-12-25,2b29386,droute (stopped: DRT-0206),,,,,,,,
r09-drt,2026-12-25,2b29386,droute,,,,,0,,,
r09-final,2026-12-25,4e87411,final (sign-off),,,-201.6,,,,,
r10-place,2026-12-25,5c8b949,place,,,,,,12653,98303,50.8
r10-cts,2026-12-25,5c8b949,cts + hold steps,11.7,0.0,10.0,,,,,
r10-grt,2026-12-25,5c8b949,groute,0.87,0.0,5.11,0,,,,
r10-drt,2026-12-25,5c8b949,droute,,,,,0,,,
r10-final,2026-12-25,01a2044,final (sign-off),21.3,0.0,2.1,,0,13028,,52.2
r10-eco,2026-12-25,e1a8c8c,eco (repair + route),,,5.0,,0,,,
r10-eco-final,2026-12-26,688d094,final (sign-off),21.5,0.0,4.3,,0,13034,,
release-1.0,2026-12-26,233fcb7,final (release sign-off),21.5,0.0,4.3,,0,13034,,52.2
r10-eco-slew,2026-12-26,b7cef26,eco (repair + route + setup touch-up),23.7,0.0,5.0,,0,13037,,
signoff-r10-eco-slew,2026-12-26,9ab5ec7,final (sign-off),23.7,0.0,4.3,,0,13037,,52.2
release-1.1,2026-12-27,3dd968a,final (release sign-off),23.7,0.0,4.3,,0,13037,,52.2
r11,2026-12-27,08e9b1d,grt,1.1,0.0,12.1,0,,13827,,54.0
r11,2026-12-27,08e9b1d,route (sign-off timing on the routed database),10.1,0.0,4.1,,0,13830,,54.0
r11-eco,2026-12-27,f9e6593,final (whole sign-off with --record: SIGNOFF PASS),23.7,0.0,10.4,,0,13835,107113,54.0
r12,2026-12-28,15e5132,place,11.8,0.0,,,,12962,,51.6
r12,2026-12-28,15e5132,grt,0.1,0.0,12.1,0,,13896,,54.2
r12,2026-12-28,15e5132,route (sign-off timing on the routed database),-0.1,-0.1,-1.3,,0,13902,,54.2
r12-eco,2026-12-28,15e5132,final (first ECO; whole sign-off with --record: SIGNOFF PASS),24.4,0.0,7.0,,0,13906,107996,54.2
r12-eco,2026-12-29,eb7ff69,final (ECO with the covariance inputs; whole sign-off with --record: SIGNOFF PASS),24.4,0.0,11.9,,0,13907,108004,54.2
