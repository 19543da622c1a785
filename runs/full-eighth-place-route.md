# Eighth full-size place and route: every seed routed, and the link's memory-clock paths

## Run H, commit 772643b

Run H was a clean clone of commit 772643b (RTL of cbd3a55, the floorplan with SDRAM regions a
third larger than their blocks and the block RAM regions kept), started at 07:22:59 UTC with
`make -k -j4 pnr-seeds` (static placer, router1, `fpga/floorplan.py`, `--detailed-timing-report`,
no allow-fail or allow-unconstrained option) and then `make -k bit io-check io-timing`.

Synthesis took 5 minutes. After packing the design uses 68,485 of 83,640 logic cells (81.9%; the
LUT4 count reported by nextpnr is 66,175 and 79%), 40,734 flip-flops, 187 of 208 EBR and 412
distributed RAM write ports. All four seeds legalised and placed in 6 to 8.5 minutes of simulated
annealing and finished routing: router1 took 4,057 s, 4,543 s, 7,038 s and 4,098 s on seeds 1 to 4,
and the last seed ended at 09:36 UTC, 2 hours 14 minutes after the start. Run F's netlist at 81.5%
had not finished any seed after 155 minutes with the tighter SDRAM regions.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] 125 MHz | side_clk[1] 125 MHz | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 1 (committed) | 55.49 met | 109.35 missed | 155.76 met | 167.03 met | 122.82 met |
| 2 | 55.05 met | 106.29 missed | 171.61 met | 179.63 met | 115.55 met |
| 3 | 55.65 met | 111.76 missed | 174.86 met | 176.99 met | 119.72 met |
| 4 | 55.46 met | 109.28 missed | 161.73 met | 166.39 met | 116.02 met |

Placement estimates were 39.23 to 43.62 MHz for clk_engine and 67.90 to 70.98 MHz for clk_mem, so
routing gave the engine clock 25% more than the placer's estimate.

Hold: nextpnr reported no hold violation on any seed; the shortest same-clock arrival is 0.47 ns
(clk_engine on every seed, clk_mem on seed 4) and 0.73 to 0.74 ns elsewhere. Every crossing of the
timing summary is within its bound on every seed; the largest is clk_mem to clk_engine, 6.60 ns
against 8.00 ns (seed 2). The I/O register check passed on seed 1 (114 pins: 114 output, 64
tristate and 64 input registers in I/O cells, none missing), and `make io-timing` printed the
FPGA-side figures of seed 1. `make bit` refused to pack because seed 1 misses clk_mem, as the rule
requires.

### What limits the memory clock

The timing summary gives one worst path per clock. The routed report's per-endpoint arrivals
(`detailed_net_timings`) list every clk_mem endpoint later than 7.3 ns: 280, 139, 266 and 206 on
seeds 1 to 4, all but one of them in the link.

| Endpoints | Worst arrival | Seeds | Cause |
|---|---|---|---|
| reset (LSR) of the link's held registers, e.g. `lock_status_sync` | 9.05 + 0.36 setup | 1, 2, 4 worst; 3 | rst_hold_n leaves the memory domain's synchronizer at (47,59), passes an inverter at (80..84, 20..32) and fans out to 388 flip-flops from column 11 to 95 |
| return link snapshot enables (CE) | 8.95 | 3 worst; 1 | the pair count at (24,18) decodes the message start, which travels to the 72 snapshot flip-flops at (106,41) |
| link status counters (CE) | 8.87 | 4; 2 | the held counters take the combinational hold_n (mem_run && run_delay[3]) and one more LUT |
| `link.receiver.group.position` (DI) | 8.47 | 2; 3 | slot header decode in the group |
| `link.g_side[1].phy.ddr_reset` (CE) | 8.41 | 2 | |
| `sdram_a_cke` I/O register | 8.56 | 3 | |
| return link `choice_held` | 8.09 | 3 | |

The link's memory-clock part reaches 161 to 165 MHz alone out of context; in the whole device
its two sides sit at opposite edges beside their pins and its middle part between them, so single
nets cross 70 to 80 columns.

### Changes that followed

- The link synchronizes the hold reset again in a synchronizer of its own (commit 1d6370d), so the
  388 held registers are reset from a register the placer puts among them.
- The return link takes its snapshot on the registered `starting` flag, which is decoded from the
  count that runs a cycle early and equals the decoded message start in every cycle; a simulation
  assertion checks the equality and failed on the smoke scenario when `starting` was decoded one
  pair early.
- The link receiver's hold_n is a register decoded a cycle ahead (commit 5b1ff8b), equal to
  mem_run && run_delay[3] in every cycle; an assertion checks it and failed on the smoke scenario
  with run_delay[1] in place of run_delay[2].

The group position, PHY reset, CKE and encoder table paths were not changed.

## Run J, commit c8a8f5a

Run J was a clean clone of commit c8a8f5a (run H's RTL with the three link changes above, and the
SECDED injection scenarios), started at 17:53 UTC with `make -k -j10 full`, so the four seeds
routed beside the other parts of the full-size runs and, for part of the time, a clean-clone CI
run and a netlist smoke build. Packing gives 68,480 logic cells (81.9%), 40,735 flip-flops, 187
EBR and 412 distributed RAM write ports, as in run H. Placement took 5 to 7 minutes per seed.
Routing was slower than in run H: seed 4 finished after 5,827 s of routing and seed 2 after
7,180 s, and seeds 1 and 3 had 55,468 and 93,113 arcs left after 8,213 and 8,094 s (20:28 UTC),
removing about 600 a minute. The record was written then; the two seeds were stopped before they finished,
so run J has no figures of its committed seed 1: no bitstream attempt, I/O register
check or I/O timing of its own. Whether the slower routing comes from the netlist or from the
load of the other parts of `make full` was not separated.

| Seed | clk_engine 50 MHz | clk_mem 125 MHz | side_clk[0] 125 MHz | side_clk[1] 125 MHz | clk_bridge 100 MHz |
|---|---|---|---|---|---|
| 2 | 52.80 met | 92.11 missed | 171.82 met | 161.37 met | 121.92 met |
| 4 | 56.36 met | 105.30 missed | 173.79 met | 168.55 met | 119.13 met |

Hold: no violation on seeds 2 and 4, shortest same-clock arrival 0.47 ns (clk_engine). On seed 4
every crossing is within its bound (largest clk_mem to clk_engine, 5.22 ns of 8 ns). On seed 2
the crossing from clk_mem to clk_engine is 8.38 ns, above its bound of 8 ns: it runs from the
link's new hold reset synchronizer, which the placer put at (15,60), through the inverter at
(86,32) to the engine-side reset synchronizer of the record FIFO at (95,57).

The link's hold reset synchronizer did not help. On seeds 2 and 4 it sits at (15,60) and
(41,69), far from the held registers, because the record FIFO's engine-side reset synchronizer
is one of its loads; the worst clk_mem paths are again the reset of `lock_status_sync` (10.50
and 9.14 ns of arrival) and the link status counters' enables (9.72 and 9.22 ns). The return
link snapshot enables, worst on seed 3 of run H, no longer appear among the clk_mem endpoints
later than 7.5 ns. The synchronizer was therefore taken out again after run J (commit 6816693; the return link and
hold_n changes stay), and the RTL of main has not been placed and routed as a whole.

The other parts of `make full` on commit c8a8f5a:

| Part | Result |
|---|---|
| `make coverage` | 50 scenarios pass, rtl/ line coverage 95.2% (4,102 of 4,307 lines) |
| `make sim-gate` | did not build: the SECDED scenarios use `cqe_secded_pkg`, which the netlist build did not read; fixed in commit c2b5536, after which the smoke test on the netlist passes (19 completions) |
| `make sim-four-state` | 2,000 samples, no unknown control output |
| `make sim-collision` | 50 scenarios pass |
| `make unit` | all thirteen unit testbenches pass |
| `make model` | link 6,242,384 states in 80 s, pipeline 7,115,041 states in 172 s |
| `make hold-check` | the launch-late case fails with one hold violation and the capture-late case passes, as designed |
| `make sim-check-breaks` | 37 of 37 rows behave |
| `make sim-long` | 9 pass: full entries 5.00 M/s, 656.3 of 700 MB/s; runs of eight 20.01 M/s, 674.3 MB/s; eight bursts taken at 49.82 to 50.02 M/s and drained, 454.7 MB/s; one hot queue 20 M/s sustained with read-back |
| `make ooc` | 32 of 33 runs meet; the link's memory-clock part reaches 164.96 MHz on seed 1 against 167 MHz, and 171.94 and 172.27 MHz on seeds 2 and 3 |

The placement picture (img/placement-seed1.png: link red, memory unit blue, slices four greens,
consumer cyan, other core units orange, trace pink, bridge purple) is of the routed committed
seed 1 of run H.
