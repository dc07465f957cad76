run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-first-placement,place,-7.1,-19.9,-5.1,,,4728.3
002-clock-tree,cts,-4.7,-51.9,2.4,,,5152.7
003-clock-root-at-pin,cts,39.3,0.0,7.9,,,4879.2
003-clock-root-at-pin,global_route,3.4,0.0,-12.1,0,,4946.4
004-clock-taps,cts,-19.5,-34.7,2.3,,,5030.2
005-clock-taps-elmore,place,63.1,0.0,8.2,,,4510.7
005-clock-taps-elmore,cts,41.2,0.0,6.1,,,4881.4
003-clock-root-at-pin,detailed_route (stopped in its third pass),,,,0,2128,4946.4
005-clock-taps-elmore,global_route,-3.3,-5.9,8.4,0,,4907.0
007-rebuild-to-global-route,global_route,-1.7,-2.3,9.5,0,,4915.5
008-first-full-pass,detailed_route,,,,0,0,4915.5
008-first-full-pass,signoff before repair (renamed nets),-32.8,-46.1,-4.1,0,0,4915.5
008-first-full-pass,route_repair,-6.4,-13.2,5.1,0,0,4924.8
008-first-full-pass,signoff after route_repair,-4.1,-6.9,,0,,4924.8
008-first-full-pass,timing_eco,5.3,0.0,3.5,0,0,4924.8
009-measured-clock-taps,cts,40.6,0.0,6.0,,,4845.3
009-measured-clock-taps,global_route (failed: GRT-0116),,,,15 edges over by 1,,
008-first-full-pass,signoff (final),5.3,0.0,3.5,0,0,4924.8
010-clock-branches-and-routing-capacity,cts (builder alone; macros off),,,,,,
010-clock-branches-and-routing-capacity,cts,40.7,0.0,9.8,,,4741.7
010-clock-branches-and-routing-capacity,global_route (0.25 on every layer; stopped after 12 min),,,,,,
010-clock-branches-and-routing-capacity,global_route (M2 0.50 to M7 0.15; before repair),9.4,0.0,-22.4,0,,4741.7
011-clean-rebuild-new-tree,global_route,9.4,0.0,9.6,0,,4780.0
011-clean-rebuild-new-tree,detailed_route,,,,0,0,4780.0
011-clean-rebuild-new-tree,route_repair (stopped: DRT-1231),24.1,0.0,2.0,0,,4780.0
012-clean-signoff,global_route,9.4,0.0,9.6,0,,4780.0
012-clean-signoff,detailed_route,,,,0,0,4780.0
012-clean-signoff,route_repair,24.1,0.0,5.7,0,0,4781.8
012-clean-signoff,final (flow extraction),28.4,0.0,3.2,0,0,4781.8
012-clean-signoff,signoff,28.4,0.0,-1.1,0,0,4781.8
013-clean-signoff,final (flow extraction),25.7,0.0,2.7,0,0,4782.1
013-clean-signoff,signoff,25.7,0.0,2.7,0,0,4782.1
013-clean-signoff,signoff ironwood_lpm_eco1,25.7,0.0,2.7,0,0,4792.6
013-clean-signoff,signoff ironwood_lpm_eco2,25.7,0.0,2.8,0,0,4783.0
013-clean-signoff,signoff ironwood_lpm_eco1_eco2,25.7,0.0,2.7,0,0,4793.6
014-speed-grade,base rebuild at 36ce27c final (flow extraction),25.7,0.0,2.7,0,0,4782.1
014-speed-grade,place (833 ps),-3.5,-14.0,8.1,,,4522.4
014-speed-grade,cts (833 ps),3.2,0.0,10.0,,,4749.4
014-speed-grade,global_route (833 ps),6.0,0.0,10.0,0,,4765.9
014-speed-grade,route (833 ps),13.7,0.0,-6.6,0,0,4765.9
014-speed-grade,route_repair (833 ps),13.7,0.0,4.3,0,0,4773.0
014-speed-grade,final (flow extraction; 833 ps),13.6,0.0,4.2,0,0,4773.0
014-speed-grade,signoff ironwood_lpm_fast (833 ps),13.6,0.0,4.3,0,0,4773.0
015-clock-gate-taps,route_repair (833 ps),9.3,0.0,4.3,0,0,4774.7
015-clock-gate-taps,timing_eco (833 ps),12.2,0.0,3.8,0,0,4774.7
015-clock-gate-taps,signoff ironwood_lpm_fast (833 ps),12.2,0.0,3.8,0,0,4774.7
017-release-1.1,global_route ironwood_lpm_fast (833 ps; incremental repair stopped on GRT-0229),,,,,,
017-release-1.1,global_route ironwood_lpm_fast (833 ps; fallback with one setup repair),-9.7,-344.5,1.2,0,,4776.1
017-release-1.1,global_route ironwood_lpm_fast (833 ps; fallback with two setup repairs),5.5,0.0,4.4,0,,4776.1
017-release-1.1,global_route,4.6,0.0,9.8,0,,4761.0
017-release-1.1,route_repair,1.4,0.0,5.2,0,0,4764.7
017-release-1.1,timing_eco,47.5,0.0,2.0,0,0,4764.7
017-release-1.1,route_repair ironwood_lpm_fast (833 ps),21.1,0.0,4.8,0,0,4781.2
017-release-1.1,timing_eco ironwood_lpm_fast (833 ps; before the hold swaps),20.9,0.0,-1.5,0,0,4781.2
017-release-1.1,timing_eco ironwood_lpm_fast (833 ps; three hold swaps),20.9,0.0,1.2,0,0,4781.2
017-release-1.1,signoff (release bars; failed faults and record),47.5,0.0,2.0,0,0,4764.7
017-release-1.1,signoff ironwood_lpm_fast (833 ps; release bars),20.9,0.0,1.2,0,0,4781.2
017-release-1.1,signoff (release bars; second run),47.5,0.0,2.0,0,0,4764.7
017-release-1.1,signoff ironwood_lpm_eco1 (release bars),47.8,0.0,2.7,0,0,4774.8
017-release-1.1,signoff ironwood_lpm_eco2 (release bars),24.6,0.0,0.8,0,0,4765.7
018-release-1.1-rebuild,timing_eco (sha256 as run 017),47.5,0.0,2.0,0,,4764.7
018-release-1.1-rebuild,signoff (release bars),47.5,0.0,2.0,0,0,4764.7
018-release-1.1-rebuild,signoff ironwood_lpm_fast (833 ps; release bars),20.9,0.0,1.2,0,0,4781.2
018-release-1.1-rebuild,signoff ironwood_lpm_eco1_eco2 (release bars),23.4,0.0,1.9,0,0,4775.8
018-release-1.1-rebuild,signoff ironwood_lpm_eco1 (release bars),47.8,0.0,2.7,0,0,4774.8
