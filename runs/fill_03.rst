Fill kept off the critical nets
===============================

Release 1.2's ECO database met 7.0 ns by only +0.035 ns once the sign-off timed its fill as
ground wires (``make fill-signoff-timing``), against +0.360 ns without the fill. The fill stage
now times the routed wires itself at the ECO's period and keeps its fill 1.0 um away from the
wires of every net on a setup path with under 0.6 ns of slack, on the wire's own layer and the
layers above and below it. The ECO database then keeps +0.313 ns with its fill as ground, and
every density rule but TopMetal2's still passes.

Cause
-----

Run ``fill_02`` found that most of the fill's cost lies right over and under a few hundred long
Metal4 and Metal5 nets, where the stage kept its 0.5 um spacing on the wire's own layer and
none above or below it. Timed with the sign-off's parasitics, release 1.2's base lost up to 0.52 ns at one
endpoint and under 0.29 ns at 99% of them. At 7.3 ns the base kept +0.295 ns, but at 7.0 ns,
after one SRAM read that the ECO round mends, its worst paths end at the framer's token
registers, whose long nets lose most. The ECO round started from -0.004 ns and ended at
+0.035 ns on ``token_word[7]``.

Change
------

``flow/fill.tcl`` reads the routed database with the slow libraries and the constraints at
``FILL_TIMING_PERIOD`` (7.0 ns, the ECO's period, because the ECO round fills with the same
stage and the tighter period marks the nets that bind in either database), extracts it without
fill and takes every net whose driver has
less than ``FILL_CRITICAL_SLACK`` (0.6 ns) of setup slack. Each wire segment of those nets gets
keep-outs on its own layer and the routing layers above and below it, of the same kind as the
clock keep-outs, so that the fill stays ``FILL_CRITICAL_SPACE`` (1.0 um) from the wire's edge.
TopMetal1 keeps its rules' own 3.5 um. Both values are derived in ``flow/config.mk``. The list
of nets comes from each run's own timing, so it follows the netlist as it changes. The stage
stops if the timing has no setup path, if a period or threshold is not a number, or if a keep-out
distance is below ``FILL_SPACE``. ``make fill-fails`` sees the last two refused; the first was
seen once on a session without clocks. With no critical nets the stage writes release 1.2's
``8_fill.def`` byte for byte.

On release 1.2's base the stage reports::

    fill: 2258 critical nets under 0.60 ns of setup slack at 7.0 ns (worst 0.075 ns), 148588 um of wire, 59226 keep-outs
    critical_wire_um_by_layer Metal1 0 Metal2 20652 Metal3 34298 Metal4 41489 Metal5 52149 TopMetal1 0

Trials
------

Each trial filled a copy of release 1.2's ``8_route.odb``, and the sign-off timed the base at
7.0 ns with that fill as ground wires (the ECO configuration's ``--only slack`` on the trial's
DEF). The worst path of every trial is the SRAM read of ``queue_c_row[62]``, which the ECO round
mends by resizing ``rebuffer8873``, so the table also gives the worst of the other paths. Fill is
the share of the die that Metal2, Metal4 and TopMetal1 fill take.

==================================== ====== ===== ======== ========= ==================
Critical nets, keep-out width        Nets   Wire  Worst    Next path Fill M2 / M4 / TM1
                                            (mm)  (ns)     (ns)      (%)
==================================== ====== ===== ======== ========= ==================
none (release 1.2)                   0      0     -0.004   +0.043    22.06 / 25.78 / 24.96
under 0.5 ns, 1.0 um                 1,213  73.6  +0.022   +0.164    21.86 / 25.04 / 23.59
under 0.6 ns, 0.5 um                 2,258  148.6 +0.019   +0.299    21.83 / 24.83 / 22.59
under 0.6 ns, 1.0 um (adopted)       2,258  148.6 +0.024   +0.314    21.63 / 24.31 / 22.59
under 0.6 ns, 1.5 um                 2,258  148.6 +0.026   +0.316    21.46 / 23.90 / 22.59
under 0.7 ns, 1.0 um                 3,343  232.1 +0.024   +0.328    21.41 / 23.47 / 21.54
under 0.6 ns, 1.0 um, clock wires    2,258  148.6 +0.051   +0.331    21.01 / 20.82 / 19.07
1.5 um above and below as well
==================================== ====== ===== ======== ========= ==================

With a threshold of 0.5 ns, a path just over it (``token_word[22]`` of channel 1's framer)
lost 0.38 ns and set the next worst at +0.164 ns. Above 0.6 ns the gain flattens. A width of 1.0 um gains 15 ps over 0.5 um, and 1.5 um only 2 ps more. The SRAM read
path loses its slack mostly in the clock tree. With the adopted fill its SRAM clock arrives
108 ps later and its register clock 71 ps later, while its data take 14 ps longer. Keeping the
fill off the clock wires above and below as well won 26 ps there, for 3.5 points of Metal4 fill, and is not
part of the change.

Results
-------

Release 1.2's databases, copied into a build folder of their own, with the fill and final stages
run again (``make route THREADS=3 -o build/scsi_engine/8_route.odb``, 74 s with the GDS) and
``make fill-signoff-timing THREADS=3 -o build/scsi_engine/8_route.odb`` (16 minutes, of which
the two timing runs took 302 and 282 s). The ECO round made the same change as before
(``rebuffer8873`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``) and wrote the same netlist::

    eco round 1: start slow setup_wns_ns 0.025    (release 1.2: -0.004)
    scsi_engine      PASS  slack  39 of 39 items  setup_slack_ns=0.32421 hold_slack_ns=0.080767
    scsi_engine_eco  PASS  slack  39 of 39 items  setup_slack_ns=0.31312 hold_slack_ns=0.081629

=============================================== ================== ==================
Figure                                          Before             After
=============================================== ================== ==================
Base at 7.3 ns, fill as ground, setup / hold    +0.295 / +0.086 ns +0.324 / +0.081 ns
ECO at 7.0 ns, fill as ground, setup / hold     +0.035 / +0.086 ns +0.313 / +0.082 ns
Base at 7.0 ns, fill as ground, ECO round start -0.004 ns          +0.025 ns
ECO at 7.0 ns, DEF of record, setup / hold      +0.360 / +0.074 ns +0.358 / +0.074 ns
Base at 7.3 ns, flow's extraction, filled       +0.325 ns          +0.355 ns
ECO at 7.0 ns, flow's extraction, filled        +0.184 ns          +0.264 ns
Capacitance that the fill adds, all nets        47.2 pF            41.9 pF
=============================================== ================== ==================

The base's worst path with the fill as ground is still the SRAM read above, so the base gains
only 29 ps. The ECO database's worst path is now ``cmd_cdb[15]`` of channel 0's framer. Hold at
the fast corner is now worst on a write into channel 1's ``u_queue_c`` (``queue_c_wdata[11]`` to
``A_DIN[11]``), at +0.087 ns before and +0.081 ns after, since its data reach the SRAM 11 ps
sooner and its SRAM clock 5 ps sooner. The base's DEF of record differs from release 1.2's only
in its fill section, which the sign-off passes over. The ECO round's routed DEF is not byte for
byte the release's (it ran at three threads, the release at eight), and its setup without the
fill reads 2 ps lower.

Density
-------

``scripts/density_report.py`` on the base's GDS (the ECO database's reads the same to 0.02
points), in %:

========== ============= =============== ================= ==========================
Layer      Global before Global after    Least window      Bounds, global and window
                                         before / after
========== ============= =============== ================= ==========================
Metal1     44.08         43.85           42.13 / 41.89     35 to 60, 25 to 75
Metal2     39.17         38.74           31.86 / 31.06     35 to 60, 25 to 75
Metal3     40.65         40.02           34.71 / 32.61     35 to 60, 25 to 75
Metal4     46.24         44.77           37.26 / 35.14     35 to 60, 25 to 75
Metal5     54.85         53.73           49.39 / 46.44     35 to 60, 25 to 75
TopMetal1  44.61         42.24           44.31 / 40.86     25 to 70
========== ============= =============== ================= ==========================

Activ and GatPoly are unchanged. Metal5's densest window went from 59.77 to 59.44%. The density
configuration on the base's GDS (``signoff run signoff/scsi_engine_density.toml --only drc``,
20 minutes) ran 590 rules and failed only TM2.c, which is pending as before::

    OPEN  drc          3 of 4 items passed, 1204 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Not checked
-----------

- The kit's DRC and density decks on the ECO database's GDS, which has the same keep-outs but
  its own fill, and the kit's extra rules on either GDS.
- The sign-off's other checks on the new databases. The base's DEF of record changed only in
  its fill section, and the ECO database has release 1.2's netlist.
- The refusal of a layout without a timed setup path has no case in ``make fill-fails``.
- The threshold and width were chosen on release 1.2's base alone. A new netlist (clock gates
  from synthesis, say) gets its own list of nets from the stage, but the derivation's 0.33 ns of
  cost and 0.12 ns between the two extractions should be checked again on it.
- Clock wires still keep the fill off only on their own layer. The fill over and under them costs
  the read of ``queue_c_row[62]`` 37 ps of skew (see Trials).
- ``flow/config.mk`` is hashed into every stage's content stamp, so any change to the fill
  settings reruns the flow from synthesis. Release 1.2's layout was kept by naming its routed
  database old (``-o``), which a clean build cannot do.
