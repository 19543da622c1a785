# Hold analysis in nextpnr-ecp5

nextpnr prints its hold (min-delay) violations only when there are some, so the earlier logs,
which have none, did not show that hold was analysed. Two small cases were built to fail hold by
construction and placed and routed on the LFE5U-85F, grade 7, CABGA554 (`make hold-check`, sources
in tests/cases/hold). In each, one flip-flop is clocked from the pin and the other from the pin
through ten LUT4 cells, and the data path between them is a single net.

| Case | Delayed clock | Physically | nextpnr 0.11.1 |
|---|---|---|---|
| hold_launch_late | launch | hold met, data arrives about 3 ns after the capture edge | 1 hold violation, exit status 1 |
| hold_capture_late | capture | hold fails, capture edge about 2.9 ns after the data | no violation, exit status 0 |

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge chain[10]' -> 'posedge clk_in$TRELLIS_IO_IN':
Info: clk-to-clk -2.08 -2.08 Net  (2,71) -> (2,72)
Info:   clk-skew -0.76 -2.84 Net  (2,71) -> (2,72)
Info:       hold -0.27 -2.13 Source capture_TRELLIS_FF_Q.M
```

nextpnr-ecp5 therefore runs a hold check and fails the run on a violation. Between two clocks
that it finds related through logic it applies their delay with the sign reversed, so it flags
the safe case and passes the failing one. The setup report of hold_capture_late adds the
2.08 ns to the data path in the same reversed way.

The design has no such pair. Its clocks come from PLL outputs and CLKDIVF, which nextpnr does not
trace through, and no routed path of the full-size runs has a clk-to-clk or clk-skew step. Within
one clock on a global network nextpnr models no skew, so its hold check compares the shortest
data arrival (clock-to-output plus routing) with the flip-flop's hold time. fpga/timing_summary.py
now fails a run on any hold violation in the log, on a log cut short before the end of routing,
and on any path between related clocks, and prints the shortest same-clock arrival of each clock
from the detailed net timings (`--detailed-timing-report`), so every seed's record shows the hold
margin. The script's own cases are in tests/cases/timing and run in CI as
`make timing-summary-check`, where each bad case must fail.

Not checked: skew of the global clock network, which nextpnr does not model, and hold at the
I/O registers, whose figures are in the specification's interface budgets.
