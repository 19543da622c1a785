# I/O timing from nextpnr and the I/O case

The timing budgets of the specification needed the FPGA's own delays at its pins from a routed
design instead of assumed figures. To see what nextpnr-ecp5 0.11.1 reports for I/O paths, a small
design with the I/O cells of the top level was placed and routed on their real pins
(tests/cases/io_timing: pll_main and pll_bridge with the top level's settings, two IDDRX2F lanes
on the left edge clock, ODDRX1F return lane and clock, the SDRAM clock ODDRX1F on clk_sdram,
command output registers and two data pads with output, tristate and input registers in the I/O
cells, and USB pins with I/O cell registers, a fabric tristate enable, a fabric input register, a
constant byte enable and a constant output). The case was placed and routed on commit e591e3f,
with Yosys 0.69 and nextpnr-ecp5 0.11.1 (`--report --detailed-timing-report --write --sdf`, seed
1, about 3 s). `make io-timing-check` places and routes it afresh and takes its report and routed
netlist as the good case, from which each bad case is made.

## What nextpnr reports

| Path | Report (JSON and log) | SDF |
|---|---|---|
| fabric register to an I/O logic register (TXDATA, TSDATA) | arrival at the port, setup a fixed 0.10 ns | setup 100 ps, hold 0 |
| I/O logic register to the fabric (INFF, RXDATA) | clock to out a fixed 0.50 ns | 500 ps |
| I/O logic register to its pad (IOLDO, IOLTO), pad to I/O logic (PADDI) | none, the ports are not timed | none |
| ODDRX1F with constant data (forwarded clocks) | none: `Clock '$glbnet$clk_sdram' has no interior paths` | none |
| fabric register to a pad cell (I, T), capture `<async>` | arrival of clock to out and routing, no buffer delay: `clk_bridge -> <async>: 6.41 ns` | routing only |
| pad cell to a fabric register, launch `<async>` | routing only: `<async> -> posedge clk_bridge: 0.46 ns` | routing only |
| global clock network, buffer to every register clock pin | not in the report | 0 ns |
| PLL output to its global buffer, pad to PLL or edge clock synchronizer | not in the report | fixed 150 ps and 250 ps |
| PLL feedback, CLKOP to CLKFB | not in the report | 640 to 786 ps (pll_main), 674 to 793 ps (pll_bridge) |

A few lines of the SDF:

```
(INTERCONNECT \$gbuf\$clk_mem/CLKO sdram_a_cs_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
(INTERCONNECT pll_main/CLKOP pll_main/CLKFB (640:713:786) (640:713:786))
(INTERCONNECT usb_clk\$tr_io/O pll_bridge/CLKI (250:250:250) (250:250:250))
```

nextpnr therefore gives no clock-to-pad or pad-to-register figure of an I/O cell register, and
no clock network delay. Both PLLs take their feedback from the PLL output net before the global
buffer, and nextpnr routes it through the fabric (`JF0`, `H01W`, `V00B` wires), so the feedback
does not pass the global network. This matters for the bridge, whose budget assumes clk_bridge
aligned with usb_clk at the pin by the zero-delay feedback of PLL 2: the feedback cancels its own
0.67 to 0.79 ns route, not the global network to the pin registers, and nextpnr does not model
that network.

## Where the figures come from

fpga/io_timing.py takes, for every interface pin of the routed netlist, the cell that registers
it (I/O logic mode, or a fabric path), its clock net and its I/O standard. The delays of the I/O
logic and of the pad buffer are the speed grade 7 figures of the Project Trellis timing database
(database/ECP5/timing/speed_7/cells.json of the installed prjtrellis), which keys the buffer by
I/O standard only, without drive strength or slew rate. Fabric paths to or from a pad cell take
nextpnr's arrival and add the buffer delay. The route of each register's clock is traced through
the routed netlist, which shows the global buffer, quadrant, spine and branch it uses but gives no
delay. `--sdf` adds nextpnr's own model of the clock network, which `make io-timing-check` prints
for a fresh run of the case.

| Register and buffer | Cells | ns |
|---|---|---|
| SDRAM commands and write data, USB data and strobes | OREG 1.109, LVCMOS33 PADDO to PAD 1.903 to 2.433 | 3.012 to 3.542 |
| SDRAM data tristate | TSREG 0.898, LVCMOS33 PADDT to PAD 2.158 to 2.783 | 3.056 to 3.681 |
| SDRAM clock | ODDRX1F 0.861 to 0.865, LVCMOS33 PADDO to PAD | 2.764 to 3.298 |
| return lanes and clock | ODDRX1F, LVDS PADDO to PAD 1.011 to 1.013 | 1.872 to 1.878 |
| SDRAM read data, USB data and flags in | LVCMOS33 PAD to PADDI 0.956 to 1.055, IREG setup 0.378, hold 0.285 | |
| LVDS lanes and forwarded clocks in | LVDS PAD to PADDI 0.465 to 0.467, IDDRX2F setup 0.365, hold 0.055 at ECLK | |
| USB data tristate enable (fabric) | nextpnr arrival 2.45 to 2.56, PADDT to PAD | 4.607 to 5.345 |

The clock-to-pad figures start at the clock buffer and the pad-to-register figures end there, so
the clock network to the I/O cells stays an assumed figure in every budget.

## SDRAM arithmetic with these figures

The specification's SDRAM method was repeated with the case's cell figures in place of its
assumed output delay (1.5 ns) and pad to register delay (0.8 to 1.2 ns, setup 0.5, hold 1.0), and
the assumed clock network (2.5 to 3.5 ns), board flight and SDRAM figures kept. The SDRAM clock
then reaches the SDRAM at φ + 5.664 to φ + 7.398 ns and a command at 5.912 to 7.642 ns. Read data
is at the FPGA pins from φ + 29.398 until φ + 32.764 ns, and must be there from 33.067 until
34.829 ns for the capture on memory edge 4.

| Check | Specification | With the case's cell figures | At φ = 4.75 ns |
|---|---|---|---|
| read setup at capture | 5.2 ns − φ | 3.669 ns − φ | −1.081 ns |
| read hold at capture | φ − 4.2 ns | φ − 2.065 ns | 2.685 ns |
| command and write setup at the SDRAM | φ − 2.7 ns | φ − 3.478 ns | 1.272 ns |
| command and write hold at the SDRAM | 6.0 ns − φ | 5.714 ns − φ | 0.964 ns |

With these figures every check holds only for φ from 3.478 to 3.669 ns, and the nearest step,
φ = 3.5 ns (SDRAM_PHASE_EIGHTHS = 14), leaves 0.022 ns of command setup. The committed φ of
4.75 ns misses read setup by 1.08 ns. The clock network range is counted for the SDRAM clock and
the data registers independently, as in the specification, although the routed clocks of the SDRAM
clock register and of the data registers take the same kind of route (global buffer, quadrant,
spine, branch).

## Not checked

The whole design was not placed and routed here. Run E of the seventh full-size run (commit
a55448d) was stopped during routing, with seed 1 about 45,000 arcs short, and wrote no report or
routed netlist, so `make io-timing` has not run on a whole design. Its committed seed is to give
the figures of the cells that the design uses, the arrival of its fabric tristate enable and its
clock routes. Run E's synthesized netlist was packed with `nextpnr-ecp5 --pack-only --write`
(commit a55448d, pins placed, nothing routed). The script stopped on it at the first missing clock
route, as it must, and a copy without that check found the I/O cell modes and I/O standards of the
I/O case on all 165 interface pins. The Trellis buffer figures do not say which drive strength and slew
rate they are for, so the effect of `SLEWRATE=FAST` is not known. The clock network delay, the
skew between branches and the bridge PLL's alignment at the pin are modelled by no tool used here.
