==================================================
e4: the ECO round on the routed database of run f9
==================================================

Run e4 ran the ECO round (flow/satun_wf/route_eco.tcl of commit dd4d8f8,
one pass, 20% slew and load margin, the flow's layer adjustments on its
global route) on a copy of run f9's routed database, at 6 threads in a
scratch build. Its antenna rounds stopped once (ODB-0373: the dout1 nets
kept from repair were still marked when a diode went onto one) and were run
again from the saved database with the mark cleared. Timing is on
parasitics extracted at the sign-off command's rules.

::

    before     ss_100C_1v60  setup WNS   0.047 ns  TNS     0.000 ns  hold WNS   0.321 ns
    before     slew misses 5731, capacitance misses 86
    capture registers: 199 buffers removed, 128 of 128 registers moved to their dout1 pins
    antenna buffers at SRAM inputs: 6
    instances: 781 added, 200 removed, 5608 resized, 111 moved
    16899 nets to route again, 16118 wires destroyed
    global route: 142 congested GCells
    detailed route: 0 router markers, 129 antenna nets
    antenna round 1: 552 diodes, 0 router markers, 14 antenna nets
    antenna round 2: 175 diodes, 0 router markers, 5 antenna nets
    antenna round 3: 67 diodes, 0 router markers, 2 antenna nets
    after      ss_100C_1v60  setup WNS  -0.587 ns  TNS    -2.549 ns  hold WNS   0.337 ns
    after      slew misses 1824, capacitance misses 93

What it showed
==============

- The round runs through on a routed database and its detailed route ends
  at 0 markers after the destroyed wires of 16,899 nets are routed again.
- Setup got worse. The worst path (CORDIC stage 0 to 1) runs through a
  nor2_2 with 48 fF and an o21ai_2 with 73 fF, nets that repair had sized
  on placement estimates and that the global route then sent round its 142
  congested GCells. The round's global router counts every wire left in
  place as a blockage, so the flow's layer adjustments count that room
  twice. The round now routes with no layer adjustment.
- With 20% margin on nets that are timed on extracted parasitics, repair
  resized 5,608 cells. The margin is now 10%.
- 769 of the 1,824 slew misses left are antenna diodes, added by the
  antenna rounds after repair. The round now runs a second pass on the
  first one's extraction.
- The antenna rounds left SRAM inputs of bank 4 (din0[12], [16], [27], [31])
  that the reroute had made, which diodes did not mend; each antenna round
  now gives such pins their buffer first. Net net24053, a long met1 run
  along the core top into a buf_6 (side-area ratio 1,048 against 400),
  stayed over the ratio through every round, as in run f9.
- Capacitance: row C's 64 dout1 pins are unchanged. On banks 0 to 3, 22 pins
  still miss after the moves, 19 of them by under 10 fF: a row of 32 capture
  registers is about 620 um long, against the 388 um span of the pins.

Synthesis order
===============

A clean checkout of commit e1fb687 stopped in global placement
(GPL-0307, divergence) on a netlist that differs from run f9's. Synthesis
writes the same cells and the same log, but in another order with other
internal names, at each run: two runs of `make synth` into the same folder
differed, and so did two runs into folders of equal path length with
address-space randomization off, and two runs each pinned to one core. The
placer then takes another path. Global placement now retries once with a
smaller phi coefficient on GPL-0307, and a rebuild is not bit-identical to an
earlier one.
