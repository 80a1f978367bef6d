.. ============================================================================
.. timing_closure.rst : clock tree and timing closure, layout runs 5 to 9
.. ============================================================================

===============================================
Run record: clock tree and closure, runs 5 to 9
===============================================

Layout runs 5 to 9 took the one-lane design from the first whole sign-off
run (first_signoff.rst, on run 3) to a layout that met every timing and
electrical check of sign-off, and was then judged by a whole run
(signoff.rst). Each run was judged by the flow's own figures and by
sign-off's slack and electrical checks, run alone on its layout. The runs
differ only in layout scripts and settings. The RTL is the same throughout.

1 Router violations at the SRAM pins
=====================================

Every router violation of runs 2 to 4 lay at the top edge of an SRAM, in the
gap between two SRAMs that abut. The lowest pin of the upper macro
(rd_out[0], 48 nm above its edge) is reached by an M4 wire that then lies
48 nm from the lower macro's obstruction, under the wide-metal spacing. Run 5
stands stacked macros a macro gap (1 um) apart, and the router has ended
with no violation on every run since.

2 Estimates that foretell extraction
=====================================

Run 5 also put the tree builder under a 25 ps skew bound, which deepened the
tree to an estimated 595 to 622 ps of insertion, and its repair left slow
load buffers on the install_ready path. Sign-off read -148.8 ps of setup at
SS on that path and -21.7 ps of hold at FF. The flow's estimate at global
routing was -198.1 ps.

Run 6 had the flow's wire estimates follow the kit's extraction rules
(tools/README.rst, section 4). At placement the worst slack went from
-54.7 ps to +30.2 ps, and the estimated insertion fell to 362 to 374 ps. A
new stage, 5_eco, extracts the routed design and repairs on the extracted
parasitics, with the constraints read again so that the port budgets count
from the extracted mean clock arrival. Sign-off then met hold everywhere,
but read -97.9 ps of setup on m_axis_tready. The registers' extracted clock
arrivals spread from 350 to 629 ps, by branch as below.

.. table:: Mean extracted clock arrival at SS by branch, ps

   ===============================  ======  ======  ======  ======
   Registers                        Run 6   Run 7   Run 8   Run 9
   ===============================  ======  ======  ======  ======
   lane (behind the lane's gate)    436     335     394     432
   hash unit (mostly behind its     620     404     404     426
   gate)
   handshake control (ungated)      515     373     394     414
   all, least                       350     307     366     404
   all, most                        629     419     431     452
   ===============================  ======  ======  ======  ======

3 The hash unit's clock gate
============================

The hash unit's registers were 105 ps behind the ungated ones. Its clock
path showed the cause::

     7   38.3  305.4  174.1  390.7 ^ u_hash_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)
     4   40.1   53.1   66.2  456.9 ^ clkbuf_0__04056_/Y (BUFx16f_ASAP7_75t_L)

The RTL's gate cell, an RVT ICGx2, drove the root of a 6,200-register
subtree, 38 fF of routed wire, with 305 ps of slew. Run 7 makes both gates
ICGx5 in LVT before the tree is built and starts the tree's buffers at BUFx8.
Two trial layouts from run 6's placement, with and without the tree
builder's wide-spaced rule on the upper tree nets, put the lane's branch at
451 and 491 ps against 445 and 456 ps for the ungated registers, so the rule
was dropped. Run 7's spread fell to 307 to 419 ps, and sign-off's worst setup
to -2.8 ps, on the scan input path described in section 5.

4 Balancing the gated branches
==============================

The tree builder balances the two gated branches against the rest on
estimated wires, and routed they still came out 38 ps early (lane) and 34 ps
late (hash unit). Run 8 adds two passes to the repair stage. Each pass
measures every gate's registers against the ungated mean on extracted
parasitics, moves a late gate's clock input to an earlier tree net, puts
buffers in front of an early one, and routes and extracts again. The first
pass overshot the hash unit's gate by 44 ps, and the second corrected it to
within 10 ps. With sign-off's parasitics, check-clocks read the skew over
all registers at 70.8 ps at SS and 62.1 ps at FF, against 76.5 and 53.1 ps on
run 3. The remaining spread lies inside each branch, and the specification's
budget of 30 ps is not met (signoff/pending, clock_skew). Run 9, whose
placement differs by the scan input buffers of section 5, came out at 404 to
452 ps in the flow's extraction.

5 Scan inputs and slew
======================

Run 8 met sign-off everywhere but one setup path, -28.8 ps at SS in mode
func, and one slew of 0.351 ns at a repair buffer::

    0.2963    0.7221 v input external delay
    0.1067    0.8288 v scan_in[8] (in)
    0.1085    0.9373 v hold22825/Y (BUFx4_ASAP7_75t_R)
    (four more hold buffers of about 41 ps each)

The scan inputs were not yet connected when the ports got their buffers, so
scan_in[8] drove 38 fF of wire across the die into five hold buffers at the
chain's first flop. Run 9 puts a buffer at each scan input pin as the chains
are stitched, and the repair stage keeps 15% of the slew limit in hand for
what routing adds.

6 Figures
=========

The table gives the flow's figures (global routing for run 5, the repair
stage on extracted parasitics from run 6 on) and sign-off's, in ps, at SS
for setup and at the worst corner for hold.

.. table:: Runs 5 to 9

   =====================================  =======  =======  =======  =======  =======
   Figure                                 Run 5    Run 6    Run 7    Run 8    Run 9
   =====================================  =======  =======  =======  =======  =======
   Flow, setup                            -198.1   -32.9    +6.2     +15.5    +15.0
   Flow, hold                             -37.4    +5.2     +8.5     +6.6     +7.2
   Router violations                      0        0        0        0        0
   Sign-off, setup                        -148.8   -97.9    -2.8     -28.8    +13.4
   Sign-off, hold                         -21.7    met      met      +0.1     +5.5
   Sign-off, slew over the limit (pins)   2        2        0        1        0
   =====================================  =======  =======  =======  =======  =======

7 Not checked
=============

Runs 5 to 8 were judged by sign-off's slack, electrical and grid checks
alone, not by a whole run; the whole runs on runs 9 and 11 are in
signoff.rst.
Sign-off's clock checks and its routing check were not run on runs 5 to 8.
The trial layouts of section 3 were judged by the flow's extraction alone,
each once, so the 40 ps difference in the lane's branch may be partly the
placement of the tree rather than the rule.
