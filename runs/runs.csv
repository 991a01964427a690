run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,2026-12-25,453ca8c (work tree),place,-122.6,-4372.9,21.0,,,
002,2026-12-25,453ca8c (work tree),place,72.7,0.0,20.7,,,
003,2026-12-25,453ca8c (work tree),early,,,,,,
004,2026-12-25,453ca8c (work tree),place,66.0,0.0,20.8,0,,10141
005,2026-12-25,f4cebeb (work tree),cts,21.9,0.0,10.0,,,
006a,2026-12-25,f4cebeb (work tree),route,,,,0,256,
006b,2026-12-25,f4cebeb (work tree),route,,,,0,1413,
006c,2026-12-25,f4cebeb (work tree),route,23.9,0.0,-6.8,0,0,
006d,2026-12-25,f4cebeb (work tree),route,31.0,0.0,8.4,0,0,10412
007a,2026-12-25,f4cebeb (work tree),signoff-quick,37.2,,11.0,,,
007b,2026-12-25,f4cebeb (work tree),signoff-quick,28.6,,8.9,,,
008,2026-12-25,f4cebeb (work tree),route,57.7,0.0,9.3,0,0,
009,2026-12-25,f4cebeb (work tree),signoff,43.5,,7.8,,1197,10430
010,2026-12-25,f4cebeb (work tree),signoff-layout,,,,,0,
011,2026-12-25,f4cebeb (work tree),signoff,71.2,,9.3,0,0,10466
012,2026-12-25,f4cebeb (work tree),route,47.9,0.0,9.4,0,0,10482
013,2026-12-25,f4cebeb (work tree),signoff,61.7,,9.5,0,0,10482
014,2026-12-25,f4cebeb (work tree),own-checks,,,,,,
015,2026-12-25,42c5a37,route,56.0,0.0,9.7,0,0,10507
016,2026-12-25,5df76b8,signoff,68.9,,9.7,0,0,10507
017,2026-12-25,dab11e8,signoff-quick,99.1,,1.6,0,,10541
018,2026-12-25,bf6a5f6,signoff,99.1,,1.6,0,0,10541
019,2026-12-25,a65eb94,place 1000,46.8,0.0,21.1,,,
019,2026-12-25,a65eb94,route 1000,39.0,0.0,6.6,0,,
020,2026-12-25,bce3492,signoff 850,75.9,,9.0,0,0,10416
020,2026-12-25,bce3492,signoff 1000,50.1,,9.4,0,0,10729
021,2026-12-25,0e70346,signoff 850 frozen,75.9,,9.0,0,0,10416
021,2026-12-25,0e70346,signoff 1000 frozen,50.1,,9.4,0,0,10729
021,2026-12-25,0e70346,eco signoff 850,68.5,,9.0,0,0,10480
021,2026-12-25,0e70346,eco signoff 1000,50.2,,9.4,0,0,10791
024,2026-12-26,e3034f8,signoff 850,65.3,,8.0,0,0,10510
024,2026-12-26,e3034f8,signoff 1000,62.9,,8.8,0,0,10710
025,2026-12-26,da1d905,signoff 850,65.3,,8.0,0,0,10510
025,2026-12-26,da1d905,signoff 1000,62.9,,8.8,0,0,10710
027,2026-12-26,f629f26,attempt 1 final 850,50.5,0.0,8.7,,,
027,2026-12-26,f629f26,attempt 1 final 1000,46.4,0.0,9.6,,,
027,2026-12-26,48ff370,attempt 2 final 850,27.7,0.0,8.9,,,
027,2026-12-26,48ff370,attempt 2 final 1000,28.8,0.0,8.7,,,
027,2026-12-26,39b1a88,release RTL final 850,38.3,0.0,9.5,,,
027,2026-12-26,39b1a88,release RTL final 1000,38.5,0.0,9.7,,,
027,2026-12-26,6f199a5,attempt 3 final 850,45.1,0.0,9.7,,,
027,2026-12-26,6f199a5,attempt 3 final 1000,38.0,0.0,8.3,,,
028,2026-12-26,b210e0b,signoff 850,65.25,,9.6,0,0,10862
028,2026-12-26,b210e0b,signoff 1000,50.1,,8.0,0,0,11003
030,2026-12-26,2bea936,signoff 850,65.25,,9.6,0,0,10862
030,2026-12-26,2bea936,signoff 1000,50.1,,8.0,0,0,11003
031,2026-12-27,da63ae9 (work tree),signoff 850,53.8,,8.9,0,0,10714
031,2026-12-27,b5d8cb1,signoff 850,53.81,,8.9,0,0,10714
031,2026-12-27,b5d8cb1,signoff 1000,57.76,,8.5,0,0,10962
