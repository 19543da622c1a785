# Proof of the reset inverter rewrite

Until now the netlist that fpga/reset_polarity.py writes after synthesis was checked on the whole
design only by the smoke scenario on it (`make sim-gate`), and its check case only by simulation.
`make reset-equiv` now proves the rewritten netlist equal to the netlist before it, and the
rewrite refuses any source flop copy that is not an exact duplicate of its source. The method is
described in *olenek-cqe clock and reset plan*, section Proof of the rewrite.

All figures are from the netlist that `make synth` made from the RTL of release 1.0 with the
rewrite of commit a31fb90, on a machine shared with other runs (load average about 12 on 15
cores). The rewrite reported:

```
flops: 41023
flops rewired: 10400
inverters passed per flop: 1: 11, 2: 10389
source flop copies added: 26, 26 checked as exact duplicates
largest rewired reset net: 1620 loads
inverter LUTs removed: 32
```

## First form: models flattened before equiv_make

The first script flattened the cells_sim.v models into each netlist and then let equiv_make match
every net by name. The equiv module then held every LUT and flop twice, and the pin nets of each
flattened flop were matched as well. The LSR pin of a flop behind one inverter differs by design
between the two netlists, so it had to be kept out of the matching. On the whole design the run
reached 12 GB and was still inside equiv_make after 7 minutes, when it was stopped.

## Second form: merge by name, then flatten

equiv_make now runs on the netlists as read, so that two cells of one name, type and parameters
become one cell whose inputs, clock included, are proof points, and the models are flattened
once afterwards. The flops whose LSRMUX was flipped (11) and the 26 copies are left unmerged and
are paired by fpga/reset_equiv.py. The first whole-design run of this form stopped with
`No SAT model available for cell usb_data_$_TBUF__Y_2 ($_TBUF_)`; the tristate buffers of the
USB data pins now count as free inputs (`-ignore-unknown-cells`), which can only leave a point
unproven. The next run had 297,792 points to prove, most of them two names of one net after the
merge, and was stopped after about 7 minutes of SAT calls with 41,621 proven. With the `$equiv`
cells kept through `opt_clean`, which rewrites their inputs to one name per net, 10,428 points are
left for SAT:

```
Found 10428 unproven $equiv cells (10428 groups) in equiv:
Proved 10428 previously unproven $equiv cells.
  Of those cells 308681 are proven and 0 are unproven.
  Equivalence successfully proven!
```

## Third form: no induction

The first run of `make -j2 reset-equiv`, with the second form and equiv_induct after
equiv_simple, proved the rewritten netlist (282 s, 3.5 GB) and caught the `--no-flip` netlist
(329 s, 7.5 GB), whose 11 points left after equiv_simple made equiv_induct's base case
contradictory at once (`Proof for base case failed. Circuit inherently diverges!`). On the
netlist with the moved copy, one point was left, and equiv_induct built its problem from the
whole equiv module:

```
Proving existence of base case for step 1. (15698739 clauses over 6067843 variables)
```

After 9 minutes in that step the run held 14.3 GB and was stopped, which the target reported as
`the proof on the late_copy netlist stopped without a verdict`. On the check case, restricting
equiv_induct to the unproven region that equiv_mark finds, with its fan-in up to the next
points, was too narrow to prove a copy that needs induction. equiv_induct is therefore not run. A point that only induction
could prove is left unproven and fails the target. As a probe, the check case's netlists were
edited so that the source stage and its copy share a clock enable; equiv_simple left the copy
unproven and equiv_induct on the whole module proved it. The edited netlists were not kept.

## Results

| Netlist | Before this change | Result | Wall time | Peak memory |
|---|---|---|---|---|
| rewritten | smoke scenario only | equal, 308,681 points | 248 s | 3.5 GB |
| `--no-flip` | not run on the whole design | 11 points unproven (the flops behind one inverter) | 222 s | 3.5 GB |
| first copy one stage on (of link.receiver.link_reset) | not run | 1 point unproven (the copy's Q) | 224 s | 3.5 GB |
| check case, rewritten | simulated, 2,000 cycles | equal, 172 points | 0.3 s | 42 MB |
| check case, `--no-flip` | simulated, caught | 11 points unproven | 0.3 s | 39 MB |
| check case, copy one stage on | not run | refused by the copy check, 1 point unproven | 0.3 s | 43 MB |

The whole-design figures are from `make -j2 reset-equiv` at commit 17975d7, which ran the
rewritten and `--no-flip` proofs side by side and then the third:

```
reset-equiv: rewritten netlist equal to the netlist before the rewrite, 308681 points, 26 copies paired with their source, 11 unmerged flops paired by clock, 248.07 s, 3511104 kB
reset-equiv: no_flip netlist caught, 11 points unproven, 221.72 s, 3505440 kB
reset-equiv: late_copy netlist caught, 1 points unproven, 223.73 s, 3501240 kB
```

Every copy in the current netlist is of a synchronizer stage without a clock enable. The 11
flops behind one inverter are the three stages of each link side's sclk_reset synchronizer and
five flops whose synchronous reset is the inverse of one signal (each slice's event FIFO
write_first and link.tx.lookup_alternate_low), none with a clock enable, so equiv_simple proves
all of them.

## Not checked

The proof treats all clocks as one step and asynchronous resets as acting within the cycle, so
the timing of reset release is left to nextpnr. Block RAM, LUT RAM, PLL, clock, I/O and tristate
cells are black boxes. The out-of-context netlists of `make ooc` are rewritten without a proof.
`make full` was not run for this change; `make reset-polarity-check` and `make reset-equiv` were.
