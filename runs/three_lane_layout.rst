.. ============================================================================
.. three_lane_layout.rst : first layouts of the three-lane design
.. ============================================================================

==========================================
Run record: first layouts at three lanes
==========================================

Layout run 12 took the revised RTL at LANES = 3 (commit 'Units at a third of
their size, LANES = 3') through the flow with the floorplan of commit
'Floorplan for three lanes: full-height bank columns, placement picture', at
eight threads. Synthesis gave 94,567 cells, and the floorplan a core of
388.9 x 194.7 um. The run is the first full pass at the new size, and it
failed at the repair stage.

1 Run 12
========

The flow's figures by stage are listed below, setup and hold in ps at SS on
the flow's estimate of the wires up to global routing.

.. table:: Layout run 12

   ================  ========  =========  ======  ===================================
   Stage             Setup     TNS        Hold    Other
   ================  ========  =========  ======  ===================================
   placement         +6.8      0          n/a     110,831 cells, 15.2% SLVT
   clock tree        -125.2    -153,714   +1.1    latency 287 to 305 ps, skew 18 ps
   global routing    -293.8    n/a        -2.8    overflow 1,194 tracks, 169 after
                                                  repair
   detailed routing  n/a       n/a        n/a     57 violations
   repair (eco)      stopped   n/a        n/a     extraction refused 89 shorts
   ================  ========  =========  ======  ===================================

Setup at global routing failed on 3,030 endpoints. A timing report of the
stage's database grouped them as follows (worst slack in ps).

.. table:: Failing endpoints at global routing, run 12

   ==================================================  =========  =======
   Endpoints                                           Count      Worst
   ==================================================  =========  =======
   lane banks' write data (wd_in)                      2,706      -361.0
   hash unit banks' write data                         59         -284.7
   install_data outputs and the install register       216        -265.1
   install_valid                                       1          -195.3
   handshake control, scheduler, nonce filter,         about 20   -167.5
   install staging control
   multiplier total register                           2          -94.0
   ==================================================  =========  =======

The revision had removed the registers in front of the SRAM write data, so the
lane's write data ran from the multiplier's reduction, the add-subtract or the
start port through a select to four macros up to 140 um away, against an SRAM
clock hung about 50 ps early and a 50 ps setup. The install keys ran from the
hash unit's engine registers in the west to the install register beside the
east pins, about 300 um, in one cycle, and several control signals crossed the
die in one cycle too. The multiplier's final fold and carry-propagate addition
in one cycle missed as the review had predicted (kex_engine: Design Review,
section 4, row 24).

The overflow at global routing and all 57 router violations (49 shorts) lie at
the three bank columns' pin edges and along the core's south edge under the
columns. Lane 1's and lane 2's bank columns stand back to back, a 66.5 um wall
that the traffic of lane 2 and of the east zone can cross only on M6, because
the macros block M1 to M4 and M5 and M7 run vertically.

2 Fixes for the next runs
=========================

The RTL fixes, each measured in synthesis before the next run:

- the lane's write-data register back, beside the macros, with the final
  fold and the addition in two stages, so a multiply takes 39 cycles, the
  bound;
- a register at every hash unit SRAM input (384 write-data flops that load on
  every cycle);
- the install keys moved east in two registered steps, the lane result
  registered in the handshake control, and the cross-die control signals
  registered.

Two floorplan changes were tried on run 12's netlist through the clock tree
and a global route, and both were dropped: mirroring lane 2 so that its
channel lies beside lane 1's banks put lane 2's bank wall between the east
zone and the scheduler and install cells placed there (32,371 tracks of
overflow), and a 4 um keep-out at the pin edges with a passage through each
column tripled the overflow at the pin edges (290 tracks against 168).

3 Run 13
========

Run 13 took the RTL with the registers above (commit 'Registers at the SRAM
inputs and on cross-die paths') through the same floorplan, at six threads up
to routing and eight for the repair stage.

.. table:: Layout run 13

   ================  ========  =========  ======  ===================================
   Stage             Setup     TNS        Hold    Other
   ================  ========  =========  ======  ===================================
   synthesis         met       n/a        n/a     97,568 cells
   placement         +1.2      0          n/a     116,622 cells, 9.5% SLVT
   clock tree        +2.7      0          +10.0   latency 291 to 306 ps, skew 15 ps
   global routing    -271.2    -20,824    -0.7    overflow 1,301 tracks after repair
   detailed routing  n/a       n/a        n/a     0 violations
   repair (eco)      -379.0    -46,775    +5.8    extracted parasitics
   ================  ========  =========  ======  ===================================

The router ended with no violation, so the pin-edge shorts of run 12 came from
run 12's wiring and not from the floorplan alone, though the global router
still counted 1,301 tracks of overflow. On extracted parasitics the worst
groups were the install_data outputs (-379.0 ps, 353 endpoints), whose
registers the placer had put about 285 um from the east pins; the install
banks' read data, which drove five far-apart loads (the scheduler's start
words, the handshake control's checks and the hash unit's S) straight from
the macro pins, 120 fF and about 720 ps of wire (-350.1 ps); the lanes' write
registers loading the scheduler's start words from up to 170 um away
(-311.9 ps); and the lane results on their way to the install banks
(-187.2 ps). Every one of them crosses most of the die in a cycle.

4 Run 14: register fences
=========================

Run 14 took the RTL of commit 'Staging reads registered beside the banks;
bench run for full lanes' (100,474 cells in synthesis) and tried to hold the
ends of the long transfers in their zones by placement fences.

.. table:: Fence trials of run 14

   =========================================  ===========  ==========================================
   Fences                                     Placement    Result
   =========================================  ===========  ==========================================
   install port registers (inclusive, east),  failed       923 cells could not be legalized, mostly
   middle stages (inclusive, 24 um strip)                  the keys' middle stage
   install staging (exclusive, east), middle  -977.5 ps    a 24 um strip fence cost up to 1.4 ns
   stages (exclusive, strip)
   install staging (exclusive, east)          +11.8 ps     clock tree and global routing failed
   =========================================  ===========  ==========================================

With install staging alone fenced into the east zone, placement met setup, but
the clock tree builder made 5,845 buffers, 4,617 of them for one sink each,
with 795,558 um of clock wire against 53,753 in run 13 and 123.5 ps of skew,
and global routing then found 39% of the die above capacity and stopped. The
tree's buffers join no fence, and the builder could not cluster the sinks
inside the exclusive east fence. The cause was not traced further. The fences
were dropped, and run 15 moves only the install port's registers beside the
east pins after global placement, for detailed placement to legalize there.

5 Run 15
========

Run 15 took the same RTL with the install port's registers moved beside the
east pins after global placement and no register fence (commit 'Install port
registers moved beside the east pins after placement'), at eight threads.

.. table:: Layout run 15

   ================  ========  =========  ======  ===================================
   Stage             Setup     TNS        Hold    Other
   ================  ========  =========  ======  ===================================
   synthesis         met       n/a        n/a     100,474 cells
   placement         +12.5     0          n/a     115,685 cells, 6.6% SLVT
   clock tree        -86.9     -706       +9.8    latency 312 to 327 ps, skew 15 ps
   global routing    -160.2    -2,981     -26.2   overflow 102 tracks after repair
   detailed routing  n/a       n/a        n/a     0 violations
   repair (eco)      -78.1     -2,920     +6.6    extracted parasitics
   ================  ========  =========  ======  ===================================

The worst groups on extracted parasitics after the repair stage (worst slack
in ps) are the install keys' last step into the port register (-78.1), the
registered lane result (-70.5), the install_data outputs (-70.3), the
scheduler's start words (-69.5), the install banks' write data (-56.4),
install_valid (-53.7) and the scheduler's lane counts (-53.3). The handshake
control is placed in the west zone and install staging in the east, so its
registered results and requests still cross about 250 um in a cycle. These
are the next closure work. The project's checks on run 15: check-floorplan
30 of 30, equiv-final equal, check-scan every chain flushed, check-bumps
matched.

Sign-off's slack, electrical and clocks checks were run on run 15's layout
(`signoff run --only slack,electrical,clocks`, two jobs). Slack and
electrical ended as below; the clocks check was still running when the
session stopped and was ended, so port skew at three lanes is not measured.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1233 s
           fail slew/func/SS: 86 pins over; worst load_slew52287/A 0.5896 ns (at most 0.32),
                sram_clock_buffer_18/A 0.532 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 1234 s
           fail setup/func/SS: -0.06332 ns (at least 0), u_install_stage.staged_okm[314] to
                u_install_stage.install_okm[314]; 121 of 45305 endpoints miss, by 1.445 ns in all
           fail output_setup/func/SS: -0.028805 ns (at least 0), u_install_stage.install_okm[305]
                to install_data[305]; 3 of 608 endpoints miss, by 0.0582 ns in all

check-clocks with sign-off's parasitics of the same run, func mode at SS
(shift mode gives the same figures):

.. code-block:: text

   FAIL  func/SS/clk_core/skew: 96.4 ps over the registers, limit 30.0 ps
   pass  func/SS/clk_core/sram_offset: 26 SRAMs 44.3 to 340.9 ps ahead of the register mean
   pass  func/SS/clk_fab/skew: 1.9 ps over the registers, limit 30.0 ps
