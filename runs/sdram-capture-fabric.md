# Read capture on a clock of its own

Release 1.0 captured SDRAM read data in the input registers of the data pads on clk_mem. With the
I/O cell figures of the routed design, read setup missed by 1.081 ns at φ = 4.75 ns, and the four
SDRAM checks held together only for φ from 3.478 to 3.669 ns (run record *A capture clock of its
own for the SDRAM read data*). An I/O cell has one clock for its input, output and tristate
registers, so a later capture clock cannot reach the input register of a pad whose output and
tristate registers run on clk_mem.

## Fix

Read data of each pad is now sampled by a fabric flip-flop on clk_capture (PLL 1 CLKOS3, 125 MHz,
θ = 2.75 ns after clk_mem) and passed to a clk_mem flip-flop, which the controller reads one
memory cycle later than before (CAPTURE_DELAY 5). The floorplan script puts the capture flip-flop
in the logic tile nearest the pad and the clk_mem flip-flop in the next tile inward. The
second-release plan put both in one tile, which nextpnr 0.11.1 does not allow: its placement
check admits one clock among the flip-flops of a logic tile, and on the I/O case a one-tile region
holding both could not be legalised by the static, heap or simulated annealing placer
(`ERROR: Unable to find legal placement for cell 'g_dq[1].in_q_TRELLIS_FF_Q'`), while the capture
flip-flop alone in the tile, or the two in neighbouring tiles, placed at once. The falling-edge
I/O capture behind an input delay, which the plan keeps as the fallback, was not built, because
it rests on a delay-cell figure that no tool here gives.

The transfer from clk_capture to clk_mem is bounded in fpga/timing_summary.py as a related-clock
path: at most 8 − θ − 1.0 = 4.25 ns from clock to the clk_mem flip-flop's input and at least
1.0 + 0.269 − θ = −1.481 ns, with the skew of 1.0 ns between the two global networks (each assumed
2.5 to 3.5 ns) and the SLOGICB hold of 0.269 ns. fpga/io_timing.py now works out the read,
command and write margins of every SDRAM pin with the routed figures and fails on a negative one,
and refuses I/O registers on an inverted clock or behind an input delay.

## Runs

Every run is `make pnr SEED=1` on the whole design (Yosys 0.69, nextpnr-ecp5 0.11.1, static
placer, router1, fpga/floorplan.py), on a machine shared with other work.

Run A1 (commit a679b8c) constrained each capture flip-flop and each clk_mem flip-flop to a region
of one tile. The floorplan script reported `64 read capture pairs in 48 tiles beside their pads`,
and nextpnr then stayed in `Strict legalising 78921 cells...` for 17 minutes without progress and
was stopped. A tile that a flip-flop on another clock has taken first is never freed for the
capture flip-flop. Commit 59ce87c gives the 128 flip-flops fixed sites in the same tiles instead.

Run A (netlist of commit a679b8c, floorplan of commit 59ce87c, θ = 2.5 ns) placed in 391 s of
simulated annealing and routed in 1,040 s. `make io-timing`, `make io-check` and the timing
summary were run on it with the scripts of commit 03e8057.

```
floorplan: 64 read capture pairs on fixed sites in 48 tiles beside their pads
Info: Router1 time 1040.23s
clk_capture          clk_mem                  64   1.33 ns   4.50 ns   0.89 ns  -1.23 ns  within
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
SDRAM a read on clk_capture           32 pins  setup margin +0.690 ns (sdram_a_dq[2])  hold margin +1.054 ns (sdram_a_dq[0])
SDRAM b read on clk_capture           32 pins  setup margin +0.243 ns (sdram_b_dq[7])  hold margin +0.652 ns (sdram_b_dq[0])
SDRAM b command and write             56 pins  setup margin +1.272 ns (sdram_b_addr[0])  hold margin +0.964 ns (sdram_b_addr[0])
114 pins, registers in I/O cells: 114 output, 64 tristate, 0 input; 64 fabric capture pairs beside their pads; 0 missing
```

Run A was placed with θ = 2.5 ns, the step that the I/O case's routes favoured. Its pad routes
make 2.75 ns the step with the largest smallest read margin (0.402 against 0.243 ns), so the top
level was set to CAPTURE_PHASE_EIGHTHS 11 and run B placed and routed the changed netlist (RTL of
commit 5c07673, the same floorplan, θ passed to the summary as 2.75 ns). It placed in 448 s and
routed in 1,324 s, and its routed configuration differs from run A's in one line,
`word: CLKOS3_FPHASE 011` for `010`. Every clock figure, crossing, pad route and transfer is
therefore run A's, and only the read margins move by 0.25 ns. Run B is the design as committed.

```
clk_capture          clk_mem                  64   1.33 ns   4.25 ns   0.89 ns  -1.48 ns  within
timing_summary: 5 clocks met, 9 crossings and 1 related transfers within bounds, no hold violation
pll_main CLKOS3 clk_capture   125.00 MHz  phase +1.375 VCO periods = +2.750 ns after CLKOP
SDRAM a read on clk_capture           32 pins  setup margin +0.940 ns (sdram_a_dq[2])  hold margin +0.804 ns (sdram_a_dq[0])
SDRAM b read on clk_capture           32 pins  setup margin +0.493 ns (sdram_b_dq[7])  hold margin +0.402 ns (sdram_b_dq[0])
```

| Figure, seed 1 | Release 1.0 (run M) | Runs A and B |
|---|---|---|
| clk_engine, 50 MHz | 53.61 MHz | 53.94 MHz |
| clk_mem, 125 MHz | 141.30 MHz | 131.25 MHz |
| link.side_clk[0], 125 MHz | 172.92 MHz | 163.11 MHz |
| link.side_clk[1], 125 MHz | 148.24 MHz | 160.26 MHz |
| clk_bridge, 100 MHz | 110.11 MHz | 113.78 MHz |
| hold violations, shortest same-clock arrival | 0, 0.47 ns | 0, 0.47 ns |
| longest crossing against 8 ns | 6.16 ns | 5.82 ns (clk_mem to link.side_clk[0]) |
| SDRAM read setup, worst pin | −1.081 ns | +0.243 ns at θ = 2.5 ns, +0.493 ns at 2.75 ns (sdram_b_dq[7]) |
| SDRAM read hold, worst pin | +2.685 ns | +0.652 ns at θ = 2.5 ns, +0.402 ns at 2.75 ns (sdram_b_dq[0]) |
| command and write setup, hold | 1.272, 0.964 ns | 1.272, 0.964 ns |
| capture to clk_mem transfer, 64 paths | none | 0.968 to 1.332 ns arrival, within 4.25 and −1.48 ns at θ = 2.75 ns |
| logic cells, flip-flops | 68,499, 40,772 | 68,536, 40,912 |

The transfer arrival is nextpnr's, clock to Q (0.46 ns in its model) included; the summary's
shortest path of 0.89 ns replaces that by the smallest SLOGICB clock to Q of 0.378 ns.

The pad route differs widely between the pins of SDRAM B, from 0.450 to 1.554 ns after the input
buffer, although every capture flip-flop sits in the tile next to its pad: the four pads of a row
share one tile, and the router reaches some of its flip-flops through longer wires. SDRAM A's
routes lie within 0.354 ns of each other. The spread of SDRAM B sets both read margins.

Every pin, from `make io-timing` of run B (pad to capture includes the LVCMOS33 input buffer of
0.956 to 1.055 ns, transfer is nextpnr's arrival at the clk_mem flip-flop, margins in ns):

| Pin | Capture, clk_mem tile | Pad to capture | Transfer | Read setup | Read hold |
|---|---|---|---|---|---|
| sdram_a_dq[0] | X69/Y2, X69/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[1] | X69/Y2, X69/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[2] | X71/Y2, X71/Y3 | 2.063 to 2.162 | 0.975 to 1.056 | +0.940 | +1.059 |
| sdram_a_dq[3] | X71/Y2, X71/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[4] | X74/Y2, X74/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[5] | X74/Y2, X74/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[6] | X76/Y2, X76/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[7] | X76/Y2, X76/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[8] | X78/Y2, X78/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[9] | X78/Y2, X78/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[10] | X80/Y2, X80/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[11] | X80/Y2, X80/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[12] | X83/Y2, X83/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[13] | X83/Y2, X83/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[14] | X85/Y2, X85/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[15] | X85/Y2, X85/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[16] | X96/Y2, X96/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[17] | X96/Y2, X96/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[18] | X98/Y2, X98/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[19] | X98/Y2, X98/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[20] | X101/Y2, X101/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[21] | X101/Y2, X101/Y3 | 1.846 to 1.945 | 0.982 to 1.063 | +1.157 | +0.842 |
| sdram_a_dq[22] | X103/Y2, X103/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[23] | X103/Y2, X103/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[24] | X105/Y2, X105/Y3 | 2.056 to 2.155 | 0.975 to 1.056 | +0.947 | +1.052 |
| sdram_a_dq[25] | X105/Y2, X105/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[26] | X107/Y2, X107/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[27] | X107/Y2, X107/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[28] | X110/Y2, X110/Y3 | 1.910 to 2.009 | 0.975 to 1.056 | +1.093 | +0.906 |
| sdram_a_dq[29] | X110/Y2, X110/Y3 | 1.848 to 1.947 | 0.982 to 1.063 | +1.155 | +0.844 |
| sdram_a_dq[30] | X112/Y2, X112/Y3 | 1.808 to 1.907 | 0.975 to 1.056 | +1.195 | +0.804 |
| sdram_a_dq[31] | X112/Y2, X112/Y3 | 1.846 to 1.945 | 0.982 to 1.063 | +1.157 | +0.842 |
| sdram_b_dq[0] | X124/Y56, X123/Y56 | 1.406 to 1.505 | 1.085 to 1.166 | +1.597 | +0.402 |
| sdram_b_dq[1] | X124/Y56, X123/Y56 | 2.028 to 2.127 | 1.251 to 1.332 | +0.975 | +1.024 |
| sdram_b_dq[2] | X124/Y56, X123/Y56 | 1.705 to 1.804 | 0.968 to 1.049 | +1.298 | +0.701 |
| sdram_b_dq[3] | X124/Y56, X123/Y56 | 1.854 to 1.953 | 0.971 to 1.052 | +1.149 | +0.850 |
| sdram_b_dq[4] | X124/Y71, X123/Y71 | 1.751 to 1.850 | 1.242 to 1.323 | +1.252 | +0.747 |
| sdram_b_dq[5] | X124/Y71, X123/Y71 | 2.171 to 2.270 | 1.085 to 1.166 | +0.832 | +1.167 |
| sdram_b_dq[6] | X124/Y71, X123/Y71 | 1.705 to 1.804 | 0.968 to 1.049 | +1.298 | +0.701 |
| sdram_b_dq[7] | X124/Y71, X123/Y71 | 2.510 to 2.609 | 0.971 to 1.052 | +0.493 | +1.506 |
| sdram_b_dq[8] | X124/Y74, X123/Y74 | 1.860 to 1.959 | 1.085 to 1.166 | +1.143 | +0.856 |
| sdram_b_dq[9] | X124/Y74, X123/Y74 | 2.195 to 2.294 | 0.971 to 1.052 | +0.808 | +1.191 |
| sdram_b_dq[10] | X124/Y74, X123/Y74 | 1.853 to 1.952 | 0.968 to 1.049 | +1.150 | +0.849 |
| sdram_b_dq[11] | X124/Y74, X123/Y74 | 1.854 to 1.953 | 1.251 to 1.332 | +1.149 | +0.850 |
| sdram_b_dq[12] | X124/Y77, X123/Y77 | 1.406 to 1.505 | 0.968 to 1.049 | +1.597 | +0.402 |
| sdram_b_dq[13] | X124/Y77, X123/Y77 | 2.203 to 2.302 | 0.971 to 1.052 | +0.800 | +1.199 |
| sdram_b_dq[14] | X124/Y77, X123/Y77 | 1.853 to 1.952 | 1.085 to 1.166 | +1.150 | +0.849 |
| sdram_b_dq[15] | X124/Y77, X123/Y77 | 2.277 to 2.376 | 1.251 to 1.332 | +0.726 | +1.273 |
| sdram_b_dq[16] | X124/Y80, X123/Y80 | 2.324 to 2.423 | 1.242 to 1.323 | +0.679 | +1.320 |
| sdram_b_dq[17] | X124/Y80, X123/Y80 | 2.203 to 2.302 | 1.085 to 1.166 | +0.800 | +1.199 |
| sdram_b_dq[18] | X124/Y80, X123/Y80 | 1.852 to 1.951 | 0.968 to 1.049 | +1.151 | +0.848 |
| sdram_b_dq[19] | X124/Y80, X123/Y80 | 1.847 to 1.946 | 0.971 to 1.052 | +1.156 | +0.843 |
| sdram_b_dq[20] | X124/Y83, X123/Y83 | 1.860 to 1.959 | 1.085 to 1.166 | +1.143 | +0.856 |
| sdram_b_dq[21] | X124/Y83, X123/Y83 | 2.171 to 2.270 | 0.971 to 1.052 | +0.832 | +1.167 |
| sdram_b_dq[22] | X124/Y83, X123/Y83 | 2.121 to 2.220 | 0.968 to 1.049 | +0.882 | +1.117 |
| sdram_b_dq[23] | X124/Y83, X123/Y83 | 1.854 to 1.953 | 1.251 to 1.332 | +1.149 | +0.850 |
| sdram_b_dq[24] | X124/Y86, X123/Y86 | 1.692 to 1.791 | 1.242 to 1.323 | +1.311 | +0.688 |
| sdram_b_dq[25] | X124/Y86, X123/Y86 | 1.751 to 1.850 | 1.085 to 1.166 | +1.252 | +0.747 |
| sdram_b_dq[26] | X124/Y86, X123/Y86 | 1.866 to 1.965 | 0.968 to 1.049 | +1.137 | +0.862 |
| sdram_b_dq[27] | X124/Y86, X123/Y86 | 1.847 to 1.946 | 0.971 to 1.052 | +1.156 | +0.843 |
| sdram_b_dq[28] | X124/Y89, X123/Y89 | 1.406 to 1.505 | 0.968 to 1.049 | +1.597 | +0.402 |
| sdram_b_dq[29] | X124/Y89, X123/Y89 | 2.201 to 2.300 | 1.085 to 1.166 | +0.802 | +1.197 |
| sdram_b_dq[30] | X124/Y89, X123/Y89 | 1.847 to 1.946 | 1.242 to 1.323 | +1.156 | +0.843 |
| sdram_b_dq[31] | X124/Y89, X123/Y89 | 2.197 to 2.296 | 0.971 to 1.052 | +0.806 | +1.193 |

## Seen to fail

`make io-timing`'s script on run A's routed netlist with CLKOS3_FPHASE set one step early
(θ = 2.25 ns) exits with `io_timing: SDRAM b read on clk_capture setup margin negative at
sdram_b_dq[7]` (−0.007 ns). The timing summary on run A's report with an offset of 6.8 ns stops on
`related clocks clk_capture to clk_mem above their maximum` (1.33 ns against 0.20 ns). The
disturbed copies of the I/O case and of the summary's related-clock report in `make
io-timing-check` and `make timing-summary-check` fail with their own messages.

## Simulation at both ends

The SDRAM models delay read data by the budget's range of D with the routed P, 3.970 to 8.107 ns
(cqe_tb_sdram_pkg), which does not depend on θ. In simulation the word is taken right for D from
3.05 to 8.35 ns at θ = 2.5 ns and from 3.30 to 8.60 ns at θ = 2.75 ns, with φ = 4.75 ns. The
following runs confirm the window on both sides, at θ = 2.5 ns (commit 03e8057) and at θ = 2.75 ns
(commit 9782d4d):

| θ | Read data delay | consumer_readback | controller testbench, seed 1 |
|---|---|---|---|
| 2.5 ns | 2.950 ns | `FAIL consumer_readback: consumer checked 0 of 1058 completions after 1500 us` | `ERROR 201244000 ps: line 002a3 read beat 0 data dbbeec0c…` |
| 2.5 ns | 3.100, 3.970, 8.107, 8.300 ns | pass | pass |
| 2.5 ns | 8.450 ns | `FAIL consumer_readback: …` as above | `ERROR 201244000 ps: line 002a3 read beat 0 data 48ddf8d2…` |
| 2.75 ns | 3.150 ns | `FAIL consumer_readback: consumer checked 0 of 1058 completions after 1500 us` | `ERROR 201244000 ps: line 002a3 read beat 0 data dbbeec0c…` |
| 2.75 ns | 3.450, 3.970, 8.107, 8.450 ns | pass | pass |
| 2.75 ns | 8.750 ns | `FAIL consumer_readback: …` as above | `ERROR 201244000 ps: line 002a3 read beat 0 data 48ddf8d2…` |

3.970 and 8.107 ns are the early and late ends, run as `consumer_readback@early` and `@late` and
as `seed1_early` and `seed1_late` of the controller testbench. consumer_ring_fill behaves the
same at 2.95, 3.10, 8.30 and 8.45 ns with θ = 2.5 ns, and passes at both ends with 2.75 ns.

With D near the late end, the controller testbench first reported `bus contention at the FPGA pins` at every read to write
turnaround of seeds 1 and 2, because it compared the delayed read data with the FPGA's drivers
switching at their register edge. It now turns the drivers on at their earliest and off at their
latest on the same time scale (the tristate path of 3.056 to 3.681 ns, the networks and P), and
seeds 1 and 2 and seed 1 at both ends pass. The CI list runs consumer_readback and
consumer_ring_fill at each end in addition to the nominal set. At θ = 2.75 ns smoke,
reset_memory, reset_memory_sweep, dr07_staging_burst, consumer_reset_memory and the self test
passed at the nominal delay (runs_one_to_eight as well at 2.5 ns), and the memory unit testbench
passed in its full and memory-reset configurations; the whole CI set was not run here.

## Not checked

Only seed 1 was placed and routed (runs A and B); seeds 2 to 4, the bitstream and the rest of
`make full` (coverage, netlist smoke test, four-state run, rate runs, collision run, models,
out-of-context runs, among them the memory unit with clk_capture at 167 MHz) were not run on this
netlist. `make test` was not run as a whole: lint, the pin plan check, the timing summary check
and the I/O timing check passed, synthesis and packing passed within `make pnr`, and the planted
faults of `make faults` and of the unit testbenches were not run. The
clock network delays and their skew remain assumed, and the fabric flip-flop's setup and hold are
taken from the Trellis database because nextpnr gives neither. The routed pad routes of seeds
other than the committed one are not read by any check.
