Release 1.0
===========

Release 1.0 is commit 76dd375. In a clean clone of it, with ``build`` a link to a new,
empty folder under ``/var/cache``, two commands ran one after the other on 15 cores, beside
another sign-off run for the first 90 minutes::

    make signoff THREADS=8       # 127 min
    make handoff-all THREADS=8   # 4.5 min, after the base's views that make signoff built

followed by ``make place THREADS=8`` for the placed timing and congestion reports, which
reads the placement that the first command built and changes nothing. The RTL is frozen at
0918983, and the layout comes from the floorplan that starts the die at the origin.

Verdicts
--------

::

    SIGNOFF PASS scsi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS scsi_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals that of the run of record on 7ada405 (``signoff_03``), which has the
same layout; the release adds the hand-off checks and the manifest. The ECO's goals check
held ``period_ns`` at 7 (at most 7), and both configurations held the locked outline.

============================================ ================== ==================
Figure                                       Base, 7.3 ns       ECO, 7.0 ns
============================================ ================== ==================
Setup slack, slow corner, ``func``           +0.581 ns          +0.380 ns
Hold slack, fast corner                      +0.055 ns          +0.055 ns
Setup TNS                                    0                  0
Instances changed by the ECO round           --                 3 resized of 55,614
Placed slack at 7.3 / 7.0 ns, TNS            +0.356 / +0.056 ns, 0 / 0
Gcell edges over full capacity, placed       0 (374 over the adjusted capacity)
Clock insertion delay, slow / typ / fast     1.886 / 1.212 /    1.886 / 1.212 /
                                             0.831 ns           0.831 ns
Port register skew                           143 ps             143 ps
Power at typical, workload                   78.8 mW            82.2 mW
Static IR drop, worst rail                   0.13%              0.14%
Lines and branches covered                   97.5%, 96.6%       97.5%, 96.6%
Mutants caught, all and control              96.7%, 90.0%       96.7%, 90.0%
============================================ ================== ==================

Own checks and view checks
--------------------------

All passed, and each refused its bad input (``refused as it must`` in the log):

================================ ==============================================================
Check                            Result
================================ ==============================================================
Scan shift                       8,820 of 8,820 scan registers in eight chains, SCAN SHIFT PASS
No TopMetal2                     no shape on layer 134
Utilization                      53.0% at the start, core as at the floorplan
IR feed points                   396 on 36 VDD straps, 407 on 37 VSS straps
Antennas, stricter deck          no violation, base and ECO database
Timing views against flat        4,368 port slacks a database, largest gap 2.6 ps (10 ps
                                 allowed), none waived, base and ECO database
Hand-off constraints, plain sta  8,784 port slacks a database, largest gap 0.1 ps (2 ps
                                 allowed), no error or warning, base and ECO database
Abstract in a chip               8 of 8 figures, 747 of 747 pins routed, 803 of 803
                                 TopMetal2 crossings joined, outline equal to the die
================================ ==============================================================

Manifest
--------

``make handoff-all`` wrote ``build/handoff/manifest.txt``::

    commit 76dd37500f7db0659128ffb4f5e3ab7e04068add
    tree clean
    
           bytes  sha256                                                            file
        76933404  a636f954c8e5deea4b35fe6c6dddeeaca70b1769e431e8cbb8d2e9f52a96ee6e  base/scsi_engine.gds
          326895  1e6d82ceaccabab728fe010c2ae601e9185cf1a01a87cba45da2732d4c8ae987  base/scsi_engine.lef
         8190986  33925e7f4e3a44046d74311d093685a6b97caed558dcc9fa98a9aa27d10a0c34  base/scsi_engine.v
         2319734  891721a95b6af926296921cb68af220ad92d178a2dd23ee3380448d13921cb54  base/scsi_engine_slow.lib
        96561849  b0744ada9792c5118cbecbbd0b12623fce7a74842ad3a803744193473329a5d0  base/scsi_engine_slow.spef
            6174  7b8d62d9fec961348d1fe0c593d3bcaaa70e1e72e7e8d066652423c3ec1f503d  base/scsi_engine_slow.sdc
         2321632  c9f18c782df68d8b894b6f622f36d6964ea3a136d5ffcf52287ae392fb130025  base/scsi_engine_typ.lib
        96561830  2df24a4ed96cb7d86e8e7ae944a6207c97bb11f72110e318da23a971da91a5fe  base/scsi_engine_typ.spef
            6171  c1458a888d1e7d248049006da01e397e7ac81527715554e0688dccce59d3b405  base/scsi_engine_typ.sdc
         2327362  1b2f0f4b94f11800a137d1cd3f7e027064fd5481e05e4a0b852deb2e33a94ed0  base/scsi_engine_fast.lib
        96561836  b50c080aa45bdc6e5011f846d4fc5b997aebddbf3a9d344aa27717e0a1c5fad2  base/scsi_engine_fast.spef
            6174  c037262da996b0456a73e6dcc4c5e2aa69faede60e37e89d1cc9819784894f94  base/scsi_engine_fast.sdc
        76936678  b57920d7c597358b2ec1008ba00eb10000baf280fc21e62e6a6cb60b0febf4af  eco/scsi_engine.gds
          326895  1e6d82ceaccabab728fe010c2ae601e9185cf1a01a87cba45da2732d4c8ae987  eco/scsi_engine.lef
         8190986  3723ab6ebb3b2af63af260104cee2bb310f7e582f3ee1e152c83bd667e4c8d5a  eco/scsi_engine.v
         2319465  41a721e1fe5e21f8c4d840d6871f309357996e86afcb40f39171001e3854ad77  eco/scsi_engine_slow.lib
        96565067  183c022db7a4e65093e6fe8d75b0d9e30218459bee337574bfbf398f4f0c9ebb  eco/scsi_engine_slow.spef
            6173  53a8bfd2c686a5bd95792421fa9d3d8687a6c423f579142567767b71874f3a58  eco/scsi_engine_slow.sdc
         2321574  de4e80d1b3ee838aaae214076575c0884fc8b7297b8d0e8214c7a18e1dc5287a  eco/scsi_engine_typ.lib
        96565048  9d483374a16acc7ecd939e6b27b53fec75b71759ab49c7b63f74924369d26819  eco/scsi_engine_typ.spef
            6170  56ffda9b3fc3f042b281e2948cd4377041d633506f8caf0b28aefef277d9ba4b  eco/scsi_engine_typ.sdc
         2327332  6964bb9bf7f3604a291c7b2a38ac4be256c7a5e72adbf486f498467c43765376  eco/scsi_engine_fast.lib
        96565054  c655cccd46215f359e343b2668818ab564ccedbcdd8bde01b9db3c080fa8002a  eco/scsi_engine_fast.spef
            6173  2a47f3bac2f9c1b9d92ae82f356dac657ed512b6390dbc1cef92e686e5d727e6  eco/scsi_engine_fast.sdc

The LEF is the same for both databases, since the ECO round changes no pin or
obstruction. No view is committed.

Not checked or left out
-----------------------

The sign-off's notes list what it leaves out: metal density, which is below the kit's
minimum (``layout_probes_02``); the SRAMs' insides in DRC and LVS; equivalence with
``scan_en`` and ``test_mode`` at 0; and 96 of 30,055 compare points of the RTL check,
which rest on 20,000 random cycles. The hand-off constraint check fails on any warning of
the plain session, not only on a name that matches nothing. The place and route tool's
own flat port timing, with an output delay that has a reference pin, differs from
OpenROAD's by up to 0.15 ns, so the hand-off measures the clock arrival in OpenROAD
(``tools/README.rst``). In a function-only sign-off run under load, the proof of one
mutant (96, a missing reset of the deframer's ``data_in_done``) did not finish and that
mutant counted as a survivor; in this run and in ``signoff_03`` it was proved
equivalent, and the survivors are 14, 91 and 107.
