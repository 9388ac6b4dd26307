# Satun-WF

Satun-WF is the clutter wall filter of a color-flow ultrasound chip, placed between the receive beamformer and the
velocity estimator. It turns beamformed samples into ensembles in a corner-turn buffer of six SRAMs and removes the
tissue signal from each ensemble with an adaptive polynomial regression, at one complex sample per cycle of its
75 MHz clock on sky130hd.

The specification in doc/ gives the function, the schedule and the physical plan, and the interface description
beside it gives what is seen at the ports and registers.

## Tools

The flow uses Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy and pytest. Sign-off is the
`signoff` command, which must be installed (it is at /opt/signoff on the build machine) and is configured in
signoff/satun_wf.toml.

## Test

    make ci

This runs the reference model's tests, the sign-off checks of the sources and the testbench, the flow through
global placement and the early constraint checks on the placed database.

## Targets

Every target holds at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` | 75 MHz (13.333 ns) | not yet measured | |
| register bus clock `s_axil_aclk` | 37.5 MHz (26.666 ns), asynchronous to `clk` | not yet measured | |
| scan shift clock | 25 MHz (40 ns) | not yet measured | |
| clock uncertainty | 0.4 ns setup, 50 ps hold | not yet measured | |
| input stream budget | 5.3 ns input delay, 5.3 ns on `s_axis_tready` | not yet measured | |
| output stream budget | 6.0 ns output delay, 6.0 ns on `m_axis_tready` | not yet measured | |
| register bus budget | 13.3 ns both ways | not yet measured | |
| modes | functional and scan shift, full scan | not yet measured | |
| clock insertion delay | at most 4.0 ns from the corner pin | not yet measured | |
| clock skew | at most 0.7 ns | not yet measured | |
| outline | 1.4:1 rectangle, 46% starting utilization | not yet measured | |
| pin edges | input stream west, output stream east, register bus south, `clk` at the southwest corner | not yet measured | |
| routing layers | signals met1 to met4, power met4 and met5 | not yet measured | |
| static IR drop | within 3% per rail, 5 mW per SRAM | not yet measured | |
| latency | first output at most 2N + 41 cycles after the first corner-turn read | not yet measured | |
| throughput | at least 990 samples per 1000 cycles on the workload | 1000 on the RTL | `signoff run signoff/satun_wf.toml --only bench` |
| size | about 40,000 cells, at most 80,000 | not yet measured | |
| ECO: banned cells | no x1 mux2, mux4, xor2 or xnor2 and no clkdlybuf4s | not yet measured | |
| ECO: timing | every target above at the raised met1 to met3 capacitance | not yet measured | |
| ECO: placement | outline, macros and pins unchanged | not yet measured | |
| ECO: changes | fewer than 5% of instances beyond one-for-one swaps | not yet measured | |
