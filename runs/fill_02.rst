Cost of the fill, by endpoint and layer
=======================================

Release 1.1's fill costs the base 177 ps of setup slack in the flow's extraction (+0.555 ns
without it, +0.378 ns with it) and 331 ps when the sign-off's extraction counts it as grounded
wires (+0.250 ns). We timed the base of that release (``build/scsi_engine/9_final.odb``, built
from 784b434) with its fill, without it, and without each layer's fill alone, with
``make fill-cost`` (``flow/fill_cost.tcl``, 64 s, ten extractions at the slow corner)::

    setup_wns_ns bare 0.555 filled 0.378
    worst_endpoint_bare u_channel0.u_queue_manager.lq_reply_accept$_DFF_PP0_/D bare 0.555 filled 0.378
    worst_endpoint_filled u_channel0.u_data_path.u_iu_framer.token_word[24]$_DFFE_PP_/D bare 0.665 filled 0.378
    endpoints_timed 21499 losing_over_50ps 8913 losing_over_100ps 3049
    added_cap_all_nets_pf 47.4

================= ================ =====================
Fill taken out    Worst slack (ns) Capacitance off (pF)
================= ================ =====================
none              0.378            0
Metal1            0.381            3.2
Metal2            0.393            6.4
Metal3            0.407            9.8
Metal4            0.433            15.4
Metal5            0.437            13.1
TopMetal1         0.425            6.3
================= ================ =====================

The endpoints that lose most (up to 328 ps) are the framer's token and command registers of
channel 0, whose data arrive 0.33 to 0.39 ns later while their clock moves by under 0.08 ns, so
the clock wires' 1.5 um keep-out works and the cost is on the data nets. Those nets are long
Metal5 runs over Metal4 (``net11904``: 1,279 um of Metal5 and 496 um of Metal4, 230 to 259 fF).
Beside them on their own layer the nearest fill is 0.50 to 0.58 um away along only 8 to 35% of
their length. Above and below them the fill lies right over the wire: Metal4 fill under 70 to 88%
of the Metal5 runs, at 34 to 51% density, and Metal5 and TopMetal1 fill over the Metal4 and
Metal5 runs. Most of the cost is therefore the fill over and under a few hundred long nets, and
little of it the 0.5 um spacing beside them.

Trials
------

Each trial filled a copy of ``8_route.odb`` again with changed rules, outside the repository,
and timed it the same way. Densities are global and in the least dense 800 um window (%).

======================================= ========== ========= ============== ==============
Fill                                    Worst (ns) Cost (ps) Metal2         Metal3
======================================= ========== ========= ============== ==============
Release 1.1, 0.5 um to signal wires     0.378      177       39.34 / 32.36  40.77 / 34.82
1.0 um on Metal1 to Metal5              0.439      116       34.28 / 25.51  36.14 / 28.57
1.0 um on Metal3 to Metal5              0.427      128       39.34 / 32.36  35.89 / 28.20
1.5 um beside 265 critical nets         0.398      157
Over and under 265 critical nets        0.501      54
Both, 1,008 critical nets               0.535      20        38.17 / 31.14  38.56 / 31.97
======================================= ========== ========= ============== ==============

Critical nets are nets of 100 um or more on paths with under 1.5 ns of slack before fill
(1,008), or under 1.0 ns (265). Over and under means that the fill on the next layers keeps
0.5 um off the wire's outline. With the sign-off's extraction and the fill as ground, the
1,008-net trial read +0.518 ns against the base's +0.250 ns (63 ps of cost in place of 331), and
fast-corner hold stayed at +0.059 ns. A uniform 1.0 um spacing takes Metal2 under the kit's 35%
minimum.

Not checked: the kit's DRC and density decks on the trials, the ECO database, and the sign-off
on any trial but the 1,008-net one. The trials are not part of the flow.
