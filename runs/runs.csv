run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,2026-12-25,453ca8c (work tree),place,-122.6,-4372.9,21.0,,,
002,2026-12-25,453ca8c (work tree),place,72.7,0.0,20.7,,,
003,2026-12-25,453ca8c (work tree),early,,,,,,
004,2026-12-25,453ca8c (work tree),place,66.0,0.0,20.8,0,,10141
