# A capture clock of its own for the SDRAM read data

The SDRAM read capture on clk_mem misses setup by 1.08 ns at φ = 4.75 ns (run record *I/O timing from nextpnr and the I/O case*).
The planned fix was a fourth output of PLL 1, clk_capture on CLKOS3 at 125 MHz and θ after clk_mem,
clocking the read data input registers in the I/O cells, with the output and tristate registers of
the same pads left on clk_mem. The I/O case cannot take it, so the design was not changed.

## Run

The I/O case (tests/cases/io_timing, commit 772643b) was copied with CLKOS3 enabled
(`CLKOS3_DIV 4`, `CPHASE 3`, `FPHASE 7`, θ = 1.75 ns), a `FREQUENCY NET "clk_capture" 125 MHZ`
line added to its LPF, and the clock of the two SDRAM data input registers changed. Each copy was
synthesized with Yosys 0.69 and placed and routed by nextpnr-ecp5 0.11.1 (seed 1, the options of
`make io-timing-check`), and the routed ones were read by fpga/io_timing.py.

| Input register | Result |
|---|---|
| inferred, `(* syn_useioff *)`, on clk_capture | `ERROR: IOLOGIC 'g_dq[1].pad$IOL' has conflicting clocks 'clk_mem' and 'clk_capture'` |
| `IFS1P3DX` instance on clk_capture | same error |
| inferred on clk_capture, no `syn_useioff` | routed, register in a slice at (64,3), pad at (69,0), pad to register 1.911 to 2.064 ns |
| inferred on the falling edge of clk_mem, `syn_useioff` | routed, in the I/O cell with `CLKIMUX INV` |
| the same behind `DELAYG` (`DEL_VALUE 85`) | routed, `CLKIMUX INV`, `DELAY.DEL_VALUE` 85 in the I/O cell |

In nextpnr's model the ECP5 I/O logic cell has one clock pin (`CLK`) for its input, output and
tristate registers, and chooses only whether each uses it or its inverse (`CLKIMUX`, `CLKOMUX`). A bidirectional pad with all three registers in
its I/O cell can therefore use one clock and its falling edge, never a second clock of another
phase. The read and write paths of the SDRAM data pins share their pads, so a later read capture
can come only from the falling edge, from a delay on the input, or from a register in the fabric.

## Alternatives

Both keep φ = 4.75 ns, so command and write setup stays at 1.272 ns and hold at 0.964 ns. The
figures below use the cell figures and assumed figures of the run record *I/O timing from nextpnr
and the I/O case*.

Fabric register on clk_capture. The I/O cell input register is left unused and the pad feeds a
slice register on clk_capture. The case gives pad to register 1.911 to 2.064 ns (LVCMOS33 buffer
and nextpnr's route), with a slice register setup of 0 ns in nextpnr's report and its hold taken as 0 ns, in place of 0.956 to
1.055 ns and the I/O register's setup 0.378 and hold 0.285 ns. The route depends on where each
register is placed, so the registers must be constrained next to their pads and every pin's route
checked from the routed design. The transfer to clk_mem is the crossing that the plan foresaw
(clk_mem follows by 8 ns − θ), and nextpnr reports it as `posedge clk_capture -> posedge
$glbnet$clk_mem`.

Falling-edge capture with an input delay. The register stays in the I/O cell on the inverted
clk_mem, 4 ns after the rising edge, and the data pass an input delay D. Without the delay read
hold misses by 1.315 ns at φ = 4.75 ns and by 0.351 ns at φ = 5.714 ns, where command hold reaches
0. The Trellis timing database has no figure for the delay cell, so D would be wholly assumed.
The report of the inverted case has no negedge clock event, so nextpnr times the half-cycle transfer
to the clk_mem fabric as a full cycle, and fpga/io_timing.py reads neither `CLKIMUX` nor
`DELAY.DEL_VALUE` and reports the register as a rising-edge input register without delay.

| Capture | Read setup | Read hold | Choice at φ = 4.75 ns | Setup, hold |
|---|---|---|---|---|
| I/O cell on clk_mem (committed) | 3.669 ns − φ | φ − 2.065 ns | | −1.081, 2.685 ns |
| I/O cell on clk_capture (not placeable) | 3.669 ns − φ + θ | φ − 2.065 ns − θ | θ = 2.0 ns | 0.919, 0.685 ns |
| slice on clk_capture, case's route | 3.038 ns − φ + θ | φ − 0.825 ns − θ | θ = 2.75 ns | 1.038, 1.175 ns |
| I/O cell on falling clk_mem, delay D | 7.669 ns − φ − D | φ − 6.065 ns + D | D = 2.117 ns | 0.802, 0.802 ns |

The slice register's figures hold only for this case's placement, and any spread in route
between the 64 read data pins narrows its window of 2.213 ns by the same amount.

## Not checked

The whole design was not changed or placed, the figures of the delay cell and of the slice
register's hold were not found in any tool used here, and the duty cycle of the PLL output, which
the falling-edge capture depends on, is assumed to be 50%.
