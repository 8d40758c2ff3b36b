run,date,commit,stage,wns_7p3_ns,tns_7p3_ns,wns_7p0_ns,hold_ns,overflow,drc,cells,area_um2,note
placement_01,2026-12-25,7dad70f,synthesis,,,,,,,40638,1750054,rtl/files.f of the working tree; area includes the 12 macros (1043127 um2)
placement_01,2026-12-25,7dad70f,detailed placement,-0.397,-0.397,-0.688,-0.690,0,,49551,1935675,ideal clocks; hold before the tree; 996 gcell edges over the adjusted capacity by 2278 tracks and none over the full; see placement_01.rst
