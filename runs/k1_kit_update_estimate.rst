=========================================
k1: kit update on the clock-tree database
=========================================

The kit update (eco/kit_update.tcl) was applied to run-time copies of the
kit, and eco/kit_update_timing.sh timed the clock-tree database of run c4
at the old and the new RC, one session per mode, corner and RC. No routed
database existed when this ran, so the parasitics are estimated from the
placement with each kit's layer RC, not extracted. The estimate puts every
signal on met1 and every clock on met3, all of which get the 12%, so the
shifts below are an upper bound for the routed design, which also uses
met4. The routed measurement that the ECO plan needs has not been made.

::

                  setup WNS                 clk insertion
    mode   corner          old     new   delta     old    new   delta
    func   ss_100C_1v60  -0.671  -0.835  -0.164   3.462  3.593  +0.131
    func   tt_025C_1v80   2.868   2.769  -0.099   2.067  2.179  +0.112
    func   ff_n40C_1v95   4.137   4.052  -0.085   1.476  1.558  +0.082
    shift  ss_100C_1v60   2.568   2.291  -0.277   3.462  3.593  +0.131
    shift  tt_025C_1v80   7.643   7.498  -0.145   2.067  2.179  +0.112
    shift  ff_n40C_1v95   9.611   9.516  -0.095   1.476  1.558  +0.082

Hold moves by less than 45 ps at every corner and stays positive (+0.106
ns at ff in func). Setup TNS at ss in func grows from -31.5 to -48.5 ns.
The insertion at ss rises to 3.59 ns, inside the 0.3 ns kept for the ECO
against the 4.0 ns limit.

.. list-table::
   :header-rows: 1

   * - banned cell
     - count
   * - sky130_fd_sc_hd__xor2_1
     - 3,137
   * - sky130_fd_sc_hd__xnor2_1
     - 584
   * - sky130_fd_sc_hd__mux2_1
     - 19
   * - sky130_fd_sc_hd__mux4_1 and every clkdlybuf4s cell
     - 0
   * - total
     - 3,740

The 3,721 xor2 and xnor2 swaps, each 2.76 um wider, need about
10,300 um of free row in the datapath. The tree uses no clkdlybuf4s
cell, because the dont_use list of the flow already bars them.
