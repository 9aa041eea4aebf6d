# Okahandja-PRX

Okahandja-PRX is the receive synchronizer of a broadband powerline modem, a
70-pad chip in IHP SG13G2 at 120 MHz. It takes 12-bit samples from the analog
front end at 25 MS/s, finds frames with a preamble correlator, recovers the
sample clock with a cubic interpolator, transforms each OFDM symbol with a
1,024-point FFT, estimates the channel per carrier, and sends every active
carrier, rotated by the conjugate of its channel estimate, to the host modem
processor. The host configures it in-band on the same link. The chip is one
flat level, `prx_chip`, with about 64,000 cells and nine single-port SRAMs.

This is release 1.4, commit be4e637, a metal-only revision of release 1.3
(commit a967bfc). Its base layers, every cell with the spares and the fill
cells, are release 1.3's, rebuilt from committed files and held to release
1.3's checksums. New wiring on 16 spare cells makes the chip report a packet
that a link or datapath reset cuts during its last 32 words, which release
1.3 took for a whole one (the Host link unit page, Resets). Run r39 built the
layout at commit 0d39e92. Its record, with the contents, the verdicts, the
changed masks and the checksums of the hand-off views, is *Release 1.4*
among the run records. Release 1.3 (layout r35), release 1.2, commit 0378d62
(r33), release 1.1, commit 3e8b106 (tag `v1.1` beside it where tags are
fetched; a fresh clone holds none), and release 1.0, commit a238f09 (tag
`v1.0`), have their own.

![Routed chip, run r39](doc/images/routed.png)

## Targets and results

Release 1.4 is not signed off, for the routing check's top-layer item alone,
which the sign-off command cannot judge here. Run r39 built it: `make
revision` in a clean clone of commit 0d39e92 from an empty build folder, which
built the release 1.3 base from synthesis to GDS and then the revision, a
record run of the sign-off figures, and `make signoff` on the same build
folder at cfffdc3, which checked the base against release 1.3 and ran no flow
stage, and printed `SIGNOFF OPEN prx_chip (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults`. `frozen` and `equiv` are among the passed
checks. The one open item is the 'tool:' row for the bond pads' TopMetal2
(see below). The release run of the sign-off command printed
`SIGNOFF FAIL prx_chip (not signed off): 30 passed; failed: routing; not applicable: rebuilt, levels, faults`, because its bars allow no open item. The project's own
checks all pass: reset states, scan shift, supply EM, clock insertion, trunk
width, spare cells, masks and scan hold. The figures below come from r39
(*Release 1.4 revision build*), and the report excerpts from
*Report excerpts of r39 (commit cfffdc3)*.

The revision changes only wires and vias (Specification, Release 1.4
revision; Integration guide, Metal-only ECO). The base is synthesized from
`rtl/` less `eco/release_1_4.patch`, the RTL change of this release, so that
`rtl/` holds the fixed RTL. The RTL freeze allowed that change because the
failing tests of r36 called for it.

| Revision | Measured in r39 |
|---|---|
| Base against release 1.3 | database, DEF and netlists equal to release 1.3's byte for byte (`make base-check`); the GDS equal to the rebuild r37's on every layer (mask comparison) |
| Cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off `frozen` figures) |
| Nets routed again | 47: 16 new, 9 tapped or driven anew, 3 clock leaves, 4 reset nets, 15 ties, every other net held; `frozen` holds every layer up to TopMetal2 |
| Spares used | 16: 4 in each of clusters 31, 35 and 74, 1 in each of clusters 24, 28, 37 and 48 |
| Masks to cut again | Metal1 to Metal5 and Via1 to Via4; no base layer differs (mask comparison) |
| Truncation cases | 16 host link unit cases, chip run `reset_tail` on the RTL and in gate simulation of the final netlist |

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.333 ns, setup slack >= 0 | +0.140 ns at sign-off in func and capture (estimator pass, `product_add` into `u_pass.y_re_d`), as in r35; the revision's new paths +0.743 ns before routing | r39 |
| Hold, every mode and corner | >= 0 | +0.014 ns at the fast corner, every mode (`slot_snr` data pin), as in r35; the new paths +0.178 ns before routing | r39 |
| Scan shift at 20 MHz | setup and hold >= 0 in shift | setup +18.421 ns; scan-in hold of each chain's first flop +0.029 ns at fast, +0.252 ns at slow | r39, `make scan-hold` |
| Throughput, guard 246 | at most 6,100 cycles a symbol | 6,096 | chip bench `workload`, sign-off bench check |
| Core clock insertion from the pad | at most 3.5 ns | 2.418 to 2.915 ns at slow with the sign-off extraction, the five new flops among the sinks | r39, own check |
| Slew, capacitance, fanout | within the Liberty limits | met (the output pads' 10 pF board load is judged by their tables); at most 7 loads on each clock and reset net that the revision joined | r39 |
| Clock slew at typical | at most 150 ps | 114.8 ps at worst | r39 |
| Utilization, SRAMs counted | 53% | 53.1% at the floorplan, 63.1% after the tree and repair with the spares | r39 |
| Die | sized by the pad ring, at most 6,682,225 um2 | 2,585 um square | pad-order table |
| Signal routing layers | Metal1 to Metal5 | no signal wire above Metal5 (TopMetal1 and TopMetal2 wire length 0 um) | r39 |
| Power at the peak windows | reported | 107.7 mW in FFT passes 2 to 10, 87.8 mW around an estimator pass | r39 |
| Static IR drop at peak power | at most 1.6% per rail | FFT window: VDD 0.41%, VSS 0.46%; estimator window: VDD 0.39%, VSS 0.46% | r39 |
| Supply EM at 1.25 times peak | under 80% of half the LEF limit | met: at most 66.3% (VDD Metal1 via landing, FFT window); straps, via arrays, ring and pad connections lower | r39, own check |
| Core clock trunk width | at least twice minimum | met: 34 of 34 segments at 0.4 um on Metal3 and Metal4 with 0.42 um to every other net | r39, own check |
| DRC and LVS | clean | met: DRC with the density rules, and LVS, pass | r39 |
| Metal-only revision | base layers unchanged | `frozen` 19 of 19 against the base; no base layer differs in the GDS | r39 sign-off, mask comparison |
| Line and branch coverage | at least 90% | 98.9%, 96.6% | r39 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | r39 sign-off |
| Cells | 64,000 planned in the limits | 64,134 in the base's synthesis and 64,052 in the fixed RTL's, and 1,292 spares placed, 16 of them used | r39 |

## RTL freeze and known limits

The RTL is frozen at the commit that sized the register reset values for
`CORR_TAPS` = 32. The core outline is fixed at 1,800.5 um square at 53.0%
utilization with the SRAMs counted, and the die at 2,585 um square (6.68 mm²).
An RTL change after the freeze needs a reason from a report, a review or a
failing test.

These weaknesses are known and listed where they are tested:

- The sample-offset loop pulls in up to about 90 ppm between transmitter and
  receiver clocks. At 200 ppm the first data symbol is already too far off for
  the quadrant decision (the Estimator unit page, `tests/offset_loop.py`).
- A link or datapath reset up to six `core_clk` edges after the tracker
  could first see the packet's last word leave the output FIFO is reported
  as a cut, although the host has sampled that word by then, and so is a
  reset during a register reply queued behind the packet. The host then drops
  a whole symbol, the safe side (the Interface document, Symbol packet).
- The base's GDS repeats in its shapes but not in its bytes: r39 drew r37's
  shapes, by the mask comparison, into a file of another checksum on the
  same 8 threads. `make base-check` therefore holds the rebuilt database, DEF
  and netlists to release 1.3's checksums and leaves the GDS to the mask
  comparison.
- The revision's five flops stay out of the scan chains, so stuck-at faults
  of the new logic are not tested by scan. The `wr_empty` compare taps the
  FIFO's next write pointer, and its path to `drain_seen[0]` had +0.743 ns
  of setup before routing at the slow corner, the least of the new paths.
- Spare cluster 36, nearest to the tracker after clusters 74 and 35, is left
  out of the revision, because the router could not draw its ties again
  beside the held nets (run r38). The chip bench runs `reset_tail` in place
  of `reset_link`, which it contains, since the sign-off command takes at
  most 12 bench runs.
- One mutant survives that no input reaches, a lost reset on a register that
  is rewritten before every read (the Verification document).
- Sign-off power and IR run on two peak windows of the workload, inside FFT
  passes 2 to 10 and around an estimator pass (`make signoff` runs the second
  with `-D window=est`), and the EM script reads the currents of both.
- The flow's global-route estimate is optimistic against the sign-off
  extraction by about 0.17 ns on average over the 20 worst setup endpoints
  (0.241 ns at most, measured on r23; r27's stages up to detailed route print
  the same figures), against a goal of about 0.1 ns. The flow closes setup with that margin. Most of it is
  coupling on long Metal4 runs (*Global-route estimate against the
  extraction, on r23's routed database*). A Metal4 capacitance of 1.2 times
  the fit brought 19 of the 20 within 0.1 ns on its own route (r26, repeated
  by the build r28), and r28's whole sign-off passed as r27's but for the
  record of r27's figures; its layout closed setup with +0.129 ns against
  r27's +0.207 ns, so the flow does not carry it (*Metal4 capacitance of the estimate at 1.2 times
  the fit, through detailed route*).
- Global routing routes the clock nets that ran round an SRAM row again on
  their own, without the other nets' use of the grid (30 nets in r35, 40 in
  r33).
  Detailed routing closed them to 0 violations, but a change that crowds the
  SRAM gaps further could overfill them.
- The trunk's routing obstruction strips stand only from the trunk stage to
  the final stage, which takes them out. A metal ECO on the final database
  must put them back, as the Integration guide's *Metal-only ECO* says.
- Hold at the fast corner is +0.014 ns, into a data pin of `slot_snr`, whose
  clock the balance buffers delay to the slow corner's latest register
  branch. The ECO repairs hold to 0.03 ns on the extraction before it, and the
  final extraction read 0.016 ns less.
- The spare reach is measured in a straight line between centres; a route
  runs up to 1.41 times that. The unused spare flops stay out of the scan
  chains.

## Running it

The test command is `make ci`. It runs the unit testbenches, the sign-off
command on the sources, the chip testbench, coverage and mutants, the flow
through global placement with the floorplan and scan checks, the early
constraint check on the placed database once its scan chains are stitched,
and the self-tests of the project's own checks. `make signoff` builds every stage from a clean checkout to GDS, holds
the rebuilt base to release 1.3's checksums (`make base-check`), builds the
metal-only revision of release 1.4 on it (`make revision`: the fixed RTL's
synthesis for the equivalence check, then `flow/eco_patch.tcl`,
`flow/eco_route.tcl` and `flow/eco_final.tcl` and the revision's GDS) and
runs the whole sign-off of the revision, power and IR over the second window, and the
project's own checks and the scan hold report; it takes hours. Between
global and detailed placement, the spare stage (`flow/spare.tcl`) places
the spare clusters at free sites that it finds by query and writes their
plan, which the spare check holds the final database to. At the end
of global routing, every clock net whose route leaves its pins' box by more
than 30 um is routed again on its own, so that the clock tree crosses the
SRAM rows through the gaps instead of round their ends. Between global and
detailed routing, the trunk stage (`flow/trunk.tcl`) draws the
`core_clk` trunk nets on their rule and fixes them: a via stack from each
buffer pin to Metal3 with no Metal2 wire, Metal3 across and Metal4 up and
down at twice the layers' width, and routing obstruction strips that keep
other nets at the rule's spacing from them. The routing stage, the ECO and
the final stage stop if a trunk wire has changed, and the final stage takes
the strips out. After detailed routing, the ECO stage (`flow/eco.tcl`)
upsizes drivers for slew, load and setup and adds hold buffers against the
sign-off command's own extraction of the routed database, leaving the clock
trees and the trunk alone, and routes the touched nets again. The final
stage fills gaps under the spacing rule between shapes of one supply net on
TopMetal1 and TopMetal2. `make views` builds the
hand-off views from a finished layout and its sign-off run,
`make views-check` reads them back and writes their manifest, and
`make check-pad-order` compares the GDS with the pad table
(see the Integration guide). `make spare-map` writes the spare map
`doc/spare_map.csv` from the final database, `make spare-access` routes every
spare output in a trial on a scratch copy of it, and `make image-spares`
draws the clusters over the placement (`doc/images/spares.png`). A release
then runs `signoff run
signoff/prx_chip.toml --release --out build/signoff/release`, and
`scripts/report_excerpts.py` writes the short report excerpts of the
release record from the sign-off runs, the own checks and the printed output
of `make signoff`.

The `routing:top_layer` item stays open as a 'tool:' row: the
sign-off command names the 50 pad nets, whose only shapes above Metal5 are
the bond pads' own TopMetal2 connections, while its own figures for signal
wiring on TopMetal1 and TopMetal2 (`wire_length_TopMetal1_um`,
`wire_length_TopMetal2_um`) read 0 um, and those figures stand in for the
item. It was tried again with sign-off 1.6d, on r17's layout, in r22, in r23,
in r27, r31, r32, r33 and r35, and named the same 50 nets at their bond
pads.

The project needs these tools on the PATH: `signoff` (the sign-off command,
which judges every result and is never changed by the project), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3 with NumPy. The kit is IHP SG13G2 under `$PDK_ROOT`, and
OpenROAD-flow-scripts under `$FLOW_HOME` provides the platform files that the
flow reads. `scripts/install_tools.sh` installs what a package registry
serves and stops on anything else.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `prx_chip` is the top |
| `tb/`, `tests/` | Chip testbench, unit testbenches, generated cases in `tests/cases/` |
| `model/prx_model/` | Bit-exact reference model and the transmitter that makes the stimulus |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own |
| `flow/` | One script per stage, from synthesis to GDS |
| `scripts/` | The project's own checks and the CI runner |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, unit pages, verification, design review, integration notes |
| `runs/` | Run table and a record of each run that decided something |
