Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it (R1 to R9), and a second set of cases was
worked through later (S1 to S6). R10 was found while the specification was
written, and R11 while the first layout was built. R12 to R14 were found in
the RTL after the first whole sign-off, by reading it and by the bench once
the answer to an L_Q was registered beside the FIFO control, and R15 while
the cases for R12 were written. R16 was found by reading the sign-off
configurations, and R17 by the trial of the abstract in a chip. Each fault found is
listed with the case that shows it, the fix, and the test or run that covers
it. Bench runs are named by their plusargs
(see the testbench's run list). A covering run that has not been made yet is
marked open. Bench assertions at the ports hold in every run.

========= ======================================== ======== ================================================ ==========================================
Finding   Failing case                             Severity Fix                                              Covered by
========= ======================================== ======== ================================================ ==========================================
R1        The workload ran both directions at      Serious  The figure counts each channel and direction at  Bench run ``test=workload``, figure
          once on a half-duplex bus, so the                 the port over its own data phases, first to      ``stream_permille``
          lower stream of a channel could reach             last word, with L_Q, data and CRC words counted
          at most about 526 words per 1000 cycles
R2        CRC-32 after byte steering: an 18-byte   Serious  Outbound FIFO, steering, CRC, port; inbound      Bench run ``test=resets`` (unaligned
          data-in IU to a buffer at offset 2 was            port, CRC and parity check, FIFO, steering       traffic), checked against the reference
          flagged bad, and outbound CRCs covered            (see R10)                                        model's iuCRC
          unsteered lanes
R3        ACK count ran ahead of outbound data:    Serious  An 8-word ready buffer of framed words at the    Bench assertion on every DATA OUT ACK,
          the stage-2 check passed on the FIFO              south port; DATA OUT counts ready words, DATA    figure ``credit_loop_cycles``
          level, the word reached the pin 4                 IN counts FIFO room
          cycles after its ACK
R4        A read acknowledged just before a core   Serious  The core reset is first seen and held by the     Bench run ``test=reg_sweep``      
          reset completed on the register side              register side, then asserted (see S5); the
          with the reset value                              access stays pending and is repeated
R5        A 0.4 ns early SRAM clock left about     Serious  Advance set to about 0.7 ns at the slow corner,  Hold at slow and fast in sign-off; 310
          0.4 ns of DIN hold short on some 744              at most one delay cell per SRAM input planned    SRAM inputs with a hold cell in the
          SRAM inputs                                       in the base                                      first routed layout (run route_01)
R6        Planned cell total did not add up        Minor    Totals restated, 7 contexts nearest 32,000 at    Cell count of the first synthesis
                                                            the planned figures
R7        Stated outline gave 51.9%, not 53%       Minor    Core from (1.043 + 0.78) / 0.53 = 3.44 mm2       Utilization of each floorplan
R8        Channel 1 was about 87% full with 280    Minor    Channel 1 widened to 120 um, A and B share the   Global-route overflow and congestion of
          nets through 90 um                                write bus, Metal5 straps kept out                the first placed layout
R9        SRAM budget rows misread the Liberty     Minor    Budget table restated from the kit's Liberty     Placed timing report at the slow corner
R10       Inbound steering before the FIFO needs   Serious  The inbound FIFO holds wire-order words; the     Bench run ``test=resets`` (unaligned
          the task's host pointer before the                host data port steers each burst after the FIFO  reads), run ``test=contexts`` (cache
          first data word. After a cache miss the           once its TRANSFER IN is out                      misses)
          reload from table C takes several
          cycles, and the target may have sent
          up to its offset (255 words) by then
R11       Metal5 straps over the bands and         Minor    Metal5 straps over the macros only; every row    Grid and IR drop in the whole sign-off
          spine run parallel to the Metal1                  fed by via stacks from each TopMetal1 strap,     (run route_01)
          rails, join none of them, and the                 60 um apart
          grid builder could not place the via
          stacks beside them
S1        DATA IN with offset 32 and the host      Serious  An ACK is given only while free FIFO space,      Bench run ``test=flow``      
          read stream stalled: ACKs went on until           less words in flight, exceeds the offset less
          the FIFO was full, and the 32 words the           the unacknowledged REQs
          target may still send were lost
S2        Outbound words prefetched for one task   Serious  Data is fetched per data IU, after the target's  Bench run ``test=ordering``  
          went to the next: after a disconnect, or          L_Q names the tag; a flush discards the ready
          a selection timeout after the command             buffer and the IU in progress and drains the
          IU was framed, the next DATA OUT sent             rest of the burst, at failed arbitration or
          the stale words                                   selection and at any early end
S3        The host data streams could not tell     Serious  TRANSFER OUT and TRANSFER IN messages on the     Bench run ``test=ordering``  
          the bridge which task's data to move              completion stream carry tag, length and host
          when targets reselect out of order                pointer, with their order against the data
                                                            streams defined
S4        After a core reset, a target's old tag   Serious  Each channel resets the SCSI bus after a core    Bench run ``test=resets``    
          could be matched to a new task with the           reset before it takes a command or reselection;
          same tag                                          a reload from table C checks the tag is in use
                                                            and its target matches
S5        Clearing the register side's             Serious  No asynchronous clear of a synchronizer. The     Bench run ``test=reg_sweep``      
          acknowledge synchronizer asynchronously           core reset is synchronized into ``reg_clk``,
          could let the request and acknowledge             which holds back acknowledges, and only then is
          flops see different values and hang the           the internal core reset asserted
          port
S6        A register reset alone while a write     Serious  Held address, data and write flag are not        Bench run ``test=reg_sweep``      
          request crosses let the core write a              reset and change only with a new request; the
          register with zeroed address and data             register reset's minimum length covers the
                                                            handshake's return to idle
R12       A run of short read IUs behind a         Serious  The deframer keeps a queue of 9 IUs that ended   Bench run ``test=findings`` (8 to 16
          held completion stream: the deframer              before their answer, with their ends in the      short reads, and a status L_Q behind
          kept one ended IU waiting for its                 FIFO control, and the answer is registered       two reads)
          answer, a second one overwrote it, and            beside the FIFO control
          the L_Qs behind it went unanswered
R13       L_Qs still waiting at a disconnect were  Serious  Each L_Q queue entry keeps the target that was   Bench run ``test=ordering`` (13 short
          checked against the target that                   connected when it came, and a disconnect's       reads, then another target)
          reselected next, and the disconnect's             write-back waits for the L_Qs before it
          write-back came before them, so the
          last of their contexts was lost
R14       A refused IU with words while the first  Minor    The IU behind is cut if a word of it was         Unit bench case ``test_refusal_behind``
          word of the next IU is written in the             written before or in that cycle                  (``make unit``), seen failing on a copy
          same cycle: that word was dropped and                                                              of the deframer without the fix
          the IU kept as if whole                                                                            (``make unit-fails``)
R15       At offsets above 51 a target can         Serious  L_Qs that find the queue nearly full wait as     Bench runs ``test=flow`` (18 offsets from 52
          complete more short IUs than the 8-entry          records in the outbound FIFO and are replayed    to 255, with 18 one-word reads held at each),
          L_Q queue holds before its first ACK.             in order, an open data record as soon as those   ``test=lq_burst`` and ``test=lq_errors``, seen
          With the completion stream held the               before it have gone. The L_Q limit counts the    failing on release 1.1's RTL, and the L_Q
          queue overflowed, so the engine raised a          queue's and the store's free places, so it is    model (``make model``), seen failing without
          protocol error and reset the bus                  off at every offset while the store is empty     the store
          (release 1.1, after a first fix of the
          limit had left the last words of a
          connection unacknowledged)
R16       The ECO configuration's 7.0 ns entry for Minor    A goal on the sign-off's period figure, at most  Whole sign-off of the ECO database, goals
          ``core_clk`` never bound: the limits'             7.0 ns, holds the ECO's period                   check (run ``signoff_03``)
          7.3 ns entry comes first and binds, so
          only the design's target held 7.0 ns
R17       The abstract's outline was 2202.16 by    Minor    The floorplan sets the die from the origin,      ``make abstract-trial`` (run
          1574.92 um against a die of 2202.08 by            with the core where it was                       ``abstract_trial_01``), seen failing on
          1573.58 um, because the die's corner                                                               the earlier abstract
          stood at (0.08, 1.34) um, and the south
          pins lay 1.34 um inside it
========= ======================================== ======== ================================================ ==========================================
