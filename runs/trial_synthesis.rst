.. ============================================================================
.. trial_synthesis.rst : first synthesis counts and the lane count
.. ============================================================================

===================================
Run record: trial synthesis, LANES
===================================

The first full synthesis of the complete RTL was made at the planned four
lanes, with the project's synthesis script at SS (RVT, LVT and SLVT, registers
kept by name, 740.7 ps on clk_core). The lane and the hash unit were also
synthesized alone, at the same corner, while they were closed.

.. table:: Cell counts from synthesis

   ==========================  ========  =========  ===========  =====================
   Netlist                     Cells     Registers  Area (um2)   Clock estimate
   ==========================  ========  =========  ===========  =====================
   kex_engine, LANES = 4       223,416   40,039     63,968       missed by 111 ps
   field_lane alone            40,023    6,260      (4 macros)   met, +45 ps
   hash_unit alone             27,490    6,195      9,844        met, +7 ps
   kex_engine, LANES = 1       99,940    20,571     29,753       met, +2 ps
   ==========================  ========  =========  ===========  =====================

The plan took about 15,000 cells a lane and 86,000 in all at four lanes. The
lane came out at about 40,000 cells: the multiplier alone is 18,400 (about
2,300 full-adder cells in its trees, with 2,100 to 2,500 registers of operand,
accumulator and pipeline), the add-subtract 8,500, the sequencer 7,900 and the
bank select and write paths 5,200. The units outside the lanes take about
60,000 cells, of which the hash unit is 27,500.

A lane adds about 40,000 cells, so two lanes synthesize to about 140,000 and
four to 223,000. Sign-off runs on this machine up to about 110,000
synthesized cells in one level on ASAP7, and the specification then lets the
sizing parameter go below its range. LANES is therefore set to 1, which
synthesizes to 99,940 cells and is also the count nearest the planned 84,000
placed cells. The throughput goal scales with the lane count, and one lane
gives ``FIGURE handshake_cycles 167849`` in the workload run, against the bound
of 180,000.

Reaching two to four lanes again needs a lane of about 15,000 cells and a
hash unit and control of about 30,000 together. That is open work, listed in
signoff/pending under ``lanes``.

A layout of the four-lane netlist was also carried through routing on the
first version of the flow, to see where it breaks. Global routing overflowed
(8,676 before repair, 22% of the die above capacity, worst at the centre
column of lane banks), detailed routing ended with 2,041 violations, and
setup was -644 ps after the second global route. That run is not repeated.
