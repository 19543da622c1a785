# Configure requests, per-CQ generations and EQ epochs: synthesis and units alone

The CQ to EQ map and the per-CQ generation moved into the arm-state word of the event unit,
and configure and disable requests now travel through each slice's event FIFO. The changed
engine-clock units were placed and routed alone with the flow of mk/ooc.mk (`make
build/ooc/<unit>/timing_seed1.txt`), seed 1 only, against the 67 MHz target of units alone.
The whole design was synthesized with `make synth` and not placed and routed.

## Event unit

The first run, on commit 0a41f2f, missed the target:

```
clk                                60.39 MHz  67.00 MHz -1.63 ns  MISSED
```

Its worst path ran from stage2_cq through the decision stage's bypass compare into the EQ
number, then through the LUT RAM of the EQ tables and their SECDED decoders into the flag
register (16.56 ns, ten LUT levels). Before the change the EQ number came from the
registered map word. A second form registered the whole bypass choice in stage 1 and
reached 65.85 MHz, with the arm-state block RAM output (5.05 ns clock to output), its
decoder and the choice on one path. The committed form (fe29e3e) chooses in stage 1 only
between the two writes ahead and registers that choice, leaving a two-way selection with the
registered word in front of the tables. A simulation check compares the registered EQ with
the decision's own bypass on every request.

| Unit, seed 1 | Run M (release 1.0) | This change | Commit |
|---|---|---|---|
| event unit | 77.74 to 79.00 MHz (seeds 1 to 3) | 76.24 MHz | fe29e3e |
| consumer | 82.08 to 82.32 MHz | 81.77 MHz | 0a41f2f |
| register block | 130.12 MHz and up | 91.57 MHz | 0a41f2f |
| slice | 71.38 to 75.85 MHz | 72.47 MHz | 0a41f2f |

The consumer, register block and slice did not change after 0a41f2f. Seeds 2 and 3 were not
run.

## Synthesis

`make synth` on commit 0a41f2f uses 187 EBRs, as before, and 59,928 LUT4 against 57,948 in
run M: slices with the core 29,604 (+664), event unit 3,934 (+733), consumer 5,304 (+280),
register block 1,104 (+199), memory unit 10,534 (+115). The event unit's change in fe29e3e was
not synthesized for the whole design. The growth has not been placed and routed, so its
effect on the 81% logic use and on routing is open.
