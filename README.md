# chinhoyi-fpi: inline deduplication fingerprint index

The fingerprint index is the deduplication cache of an all-flash array
controller. It cuts a 64-bit AXI4-Stream of object data into chunks of 256 B
to 8 KB with a gear rolling hash, fingerprints each chunk with two 64-bit CRCs,
and looks the fingerprint up in a 4-way cuckoo table of 32,768 entries held in
128 SRAM macros (256 x 64). Results (new, duplicate candidate, eviction record)
leave on a 96-bit stream. It is built in ASAP7 at 1.2 GHz as two levels: the
hardened `fpi_slice` (four banks of four macros), placed eight times, and
`fpi_top` (chunker, fingerprinter, resolver, 9 x 8 crossbar, APB registers).

![Routed top](doc/images/fpi_top_routed.png)

The documents are in `doc/`: the block specification (`specification.rst`),
the interface specification (`interface.rst`), the integration notes
(`integration.rst`), the design review (`design_review.rst`) and the protocol
models (`models.rst`). Two steppings ship: A, and B, which changes only how a
bank picks the entry to evict (specification, section 10).

## Status

This is the ninth pass. The eighth pass mended the APB registers for
register accesses that `rst_n` meets (specification, sections 1 and 6;
design review DR-34) and laid the top out again (`top_route_20`). This
pass built every layout once more by `make` in a clean clone whose
`build/` started empty (`make gds abstract stepping-b` at `269c885`), and
ran `make -k -j2 signoff SIGNOFF_RECORD=1` there: the four whole runs one
at a time and the project's measurements beside them. The routed DEFs came
out byte for byte as the eighth pass's: the slice `slice_route_7` (md5
`864f74...`), the top `top_route_20` (`dfed33...`) and the B slice
`slice_b_eco_5` (`ec9887...`). The B top's chains are now traced and
shifted (`make scan-shift-fpi_top_b`), and CI reads the B slice's ECO
stage slack (`check-route-b`). The record of this pass is
`runs/2026-12-27_ninth_pass.rst`; each run that decided something has a
row in `runs/runs.csv`, and every miss is listed with its figure in
`signoff/pending`. The figures below come from that build, at commits
`269c885` (layouts, A runs and measurements) and `4366cdb` (B runs and
the two new checks; it changes only make targets and one open item).

Every level of both steppings gives **SIGNOFF PASS**. The design is **not
signed off** in the requirements' sense, since three of the project's own
checks miss on listed items: `check-clock-tree` (the skew inside a slice at
SS, and `u_slice_6`'s clock pin), `check-targets` (the slice's
utilization) and the checker's direct proof of the B slice's ECO netlist.
**Release 1.1** hands these layouts off, as the requirements allow for
listed misses; it replaces release 1.0, whose top had the register defect
above. Build A with `make gds abstract`, B with `make stepping-b`, and the
hand-off views of both with `make handoff` (`doc/integration.rst`).

- **Slice, A**: whole run **SIGNOFF PASS** (28 checks). Setup +2.9 ps at SS, hold +10.3 ps, power 36.8 mW in the workload window, mutants 30 of 30 and 20 of 20.
- **Slice, B**: whole run **SIGNOFF PASS** (29 checks, frozen against A's routed slice). ECO of 281 added cells and 1 moved (282 against 300 together); setup +2.6 ps, hold +7.0 ps, power 37.0 mW, mutants 30 of 30 and 20 of 20.
- **Top, A**: whole run **SIGNOFF PASS** on `top_route_20` (29 checks, DRC with 258 rules clean, LVS, levels, mutants 29 of 30 and 20 of 20, coverage 100% and 100%). Hold +8.7 ps at FF, power 323.3 mW, static drop 0.41%.
- **Top, B**: whole run **SIGNOFF PASS** on `top_route_20` with the B slice inside (29 checks, DRC with 258 rules clean, LVS, levels, mutants 29 of 30 and 20 of 20, coverage 100% and 100%). Hold +8.7 ps at FF, power 324.6 mW, static drop 0.41%. Its GDS was built from `top_route_20` for the first time in this pass.
- **Project measurements**: `check-route` (both levels and the B slice) passes with its listed items, and `check-floorplan` passes; flat timing meets all six corners and modes (flip-flops +12.8 ps at SS, hold +8.7 ps at FF); equivalence of both levels' synthesized and routed netlists passes; scan shift passes through the slices' chains and all 17 chains of the A and B tops; the four-state run passes. `check-clock-tree`, `check-targets` and the checker's direct proof of the B slice's ECO netlist miss on the listed items below. The top's measurements read the routing stage's extraction, made with sign-off's extractor and rules.
- **Open**: the skew inside a slice with its SRAMs (72.3 ps at SS against 60 ps), `u_slice_6`'s clock pin (423.5 ps against the 420 ps split, every sink within 645.5 ps of 650 ps), the slice's utilization after clock gating (56.1% against 62%), the positions of the top's link stages (`make check-units`), the top's logic outside the plan's west column, the top's placement estimate, the flow's pessimistic reading of port budgets at both slices, the checker's direct proof of the ECO netlist, and one top mutant that no legal stimulus shows (`signoff/pending`). One finding of the review of the top's placement is open (DR-27).

The top's setup of 0.0 ps in sign-off comes from the scan lockup latches,
which borrow time; its worst flip-flop end reads +12.8 ps at SS in flat
timing.

CI runs the layout and timing checks of sign-off on the routed slice, the B
stepping's ECO, its stage's slack, bench, equivalence and scan shift, and
`check-route` and `check-floorplan` on the routed top; the top's whole runs take 90 to
110 minutes each and run under `make signoff` (5 hours for all four under
`make -k -j2 signoff` in this pass). See `tools/README.rst` for the
tool that runs each step.

| Target | Specification | Measured | State |
|---|---|---|---|
| Setup at SS, OCV and uncertainty in | 833 ps, slack >= 0 | slice +2.9 ps; B slice +2.6 ps; top and B top 0.0 ps in sign-off (the lockup latches), flip-flops +12.8 ps flat with the slice netlists | met |
| Setup in scan shift | slack >= 0 | met at both levels and every corner (top +1,806.7 ps at SS in sign-off) | met |
| Hold at FF | slack >= 0 | slice +10.3 ps; B slice +7.0 ps; top +8.7 ps (sign-off), +8.7 ps flat; B top +8.7 ps | met |
| Index rate at 90% occupancy | at most 32 cycles per fingerprint | 6.59 (workload run, 29,695 entries held, top's whole run) | met in RTL simulation |
| Kick step | at most 7 cycles | 7 cycles at each of a chain's 32 steps (bench figure `kick_step_cycles`, top's whole run) | met |
| Cells | the specification's section 2 (from the routed layouts) | slice 29,181 in the flow's count (19,482 synthesized); top 91,025 of its own, fill and taps aside | met |
| Clock gating | registers with a shared enable gated | slice 5,385 of 7,598 register bits behind 922 gates; top ungated, for the reason in the specification | slice met, top open |
| Slice utilization | frozen outline 20,303 um2 | 20,302.1 um2; 56.1% (cells and taps over the core less the macros) against the plan's 62 +- 2% | open: listed, clock gating shrank the cells |
| Die outline | 2:1, two rows of four, 12 um channels | 784 x 392 um, slice 160.33 x 126.63 um, channels 11.99 um | frozen |
| Router violations | none | 0 at both levels and in the B ECO | met |
| GDS, DRC and LVS | clean | slice and B slice: pass; top and B top: pass (258 rules, 0 violations) | met |
| Clock insertion, SS | 650 ps from `clk`, 420 ps to each slice pin, 230 ps in a slice | 645.5 ps; slice pins 405.7 to 423.5 ps (`u_slice_6` over by 3.5 ps); 221.8 to 222.3 ps in a slice | open: one slice pin |
| Clock skew, SS | 120 ps over the die, 60 ps in a slice | 90.2 ps over the die (76.7 at TT, 77.1 at FF); 72.3 ps in a slice with its SRAMs (56.6 ps at TT) | open: in a slice |
| Port skew | sign-off's bound | met at both levels | met |
| SLVT share | at most 32% at each level | slice 13.5%, top 22.0% of cells, taps and fill aside (check-targets) | met |
| Static drop | 2.0% slice plus 1.0% top, 3% in all | slice 0.81%, top 0.41%, 1.22% in all | met |
| Testbench | all runs pass, under 40 s | 12 of 12 runs pass | met |
| Coverage | 90% of lines and branches | top 100% of lines, 100% of branches; slice A and B 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 control | slices A and B 30 of 30 and 20 of 20; top A 29 of 30 and 20 of 20, top B 29 of 30 and 20 of 20, one survivor that no legal stimulus shows | met, survivors listed |
| Equivalence | routed netlists equal to the RTL | A: both levels, synthesized and routed; B: the ECO netlist equal to the patched synthesis (sign-off), the patched synthesis equal to the patched RTL (checker); the checker's direct proof of the ECO netlist ends without an answer | open: direct B proof |
| B ECO | at most 300 cells added or moved, frozen clock tree, pins and outline | 281 added and 1 moved (282 against 300 together), 65 removed; frozen check passes | met |
| Scan shift | every chain shifts on the routed netlists | slice A 2 chains; B 2 chains; top A and B 17 chains each (394 s and 215 s of simulation) | met |
| Register access across `rst_n` | an access that meets `rst_n` ends with `apb_pslverr` or is carried out after the sweep, and a read never mixes | `rst_n` in each of the last 25 cycles of 75 writes: all in effect after the sweep; 98 reads across a short `rst_n`: none mixed, and the response held under the synchronized acknowledge (assertion) | met in RTL simulation |
| Four-state reset | no control output unknown after reset | none unknown (RTL) | met |
| Models | protocol and pipeline pass for both steppings | 6.1 M and 3.3 M states with B's reference rule; pipeline model argued unchanged (models document) | met (outside CI) |

The pictures of both routed levels are in `doc/images/` (`top_route_20` and
`slice_route_7`). The top's own logic stands in the south band, with the
crossbar and the resolver where the slices' links meet, and the west column
holds the clock trunk and the port buffers (specification, section 8.2).
Holding the units to the column, as the plan had it, lengthened the links in
six trials and was dropped (run records of the third and sixth passes). The
slice picture shows the
SRAM columns, the bank logic in the channels and the control under the north
pin edge.

![Routed slice](doc/images/fpi_slice_routed.png)

### RTL freeze

The RTL has been frozen since the second pass. The slice outline is derived from the
routed slice at 62% utilization (20 um bank channels, 160.33 x 126.63 um), and
the die from it: two rows of four slices with 12 um channels, 63.3 um link
bands and a 106.7 um west column in a 784 x 392 um outline (specification,
sections 1 and 8). A later RTL change needs a reason from a report, a review
or a failing test. Each is listed in the specification's section 1: the slice egress keeps `kick_ready`
off its queue's writes; the resolver's results leave through a two-entry
queue, so that `m_axis_tready` no longer enables 192 flops; the chunker's
input buffer no longer waits for `s_axis_tvalid` to write its free entry;
and the crossbar holds the resolver's message in an input register and
registers its inputs' rank order, so that its grants and `issue_ready` start
from flops. In the fifth pass the APB registers keep their response word
through `rst_n` (DR-22), the slice's registers are clock gated by synthesis,
and the victim select takes the next message's chain, unused in A, for the B
stepping. In the eighth pass the `clk` half of the register handshake is reset by
`presetn` alone, and a write that `rst_n` meets is written again after the
sweep (DR-34).

## Building

The tools the project needs are the `signoff` command (the project's
sign-off), Verilator, OpenROAD, KLayout's Python module, Python 3 and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.
`make model` also needs the Debian package `rumur`, which it installs when
missing. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutants; synthesis to GDS at both levels; the early sign-off on each placed level; the layout and timing checks on the routed slice and the layout checks on the routed top; the routing stage's own slack and violations against `signoff/pending`; the floorplan check; equivalence, the slice's scan shift and the four-state run, each with its self-test; the B stepping's bench, ECO, its stage's slack and violations, equivalence and scan shift |
| `make signoff` | Every level of both steppings from the committed files to GDS, the whole sign-off at each level, and the project's own measurements; run as `make -k -j2 signoff SIGNOFF_RECORD=1`, its whole runs go one at a time and each records its figures in `runs/signoff.csv` |
| `make check-units` | The positions of the top's link stages and its longest link (design review DR-27), outside CI while it misses; `make check-units-selftest` shows it failing on moved stages |
| `make all` | Every layout result and picture that can be built from the committed files |
| `make route`, `make gds` | Synthesis to detailed routing, and the GDS, at both levels (`route-fpi_slice`, `gds-fpi_top` and so on) |
| `make function`, `make coverage`, `make mutants` | `signoff run --only` for the bench, coverage and mutant checks |
| `make early`, `make routed` | `signoff run --early` on each placed level, and `--only` the layout and timing checks on each routed level |
| `make equiv`, `make scan-shift-fpi_top`, `make four-state` | Equivalence of each level's netlists, scan shift through every chain, and the four-state reset run |
| `make check-floorplan`, `make check-route`, `make check-targets`, `make check-clock-tree`, `make flat-timing` | The project's own checks of floorplan, routing-stage figures, utilization, SLVT share and drop, clock insertion and skew, and flat timing of the top with its eight slices |
| `make stepping-b` | The B stepping: the patched RTL (`eco/stepping_b.patch` on a copy of `rtl/`), its synthesis, the ECO stage on the routed A slice, the B slice's GDS and views, and A's top with the B slice in its GDS |
| `make signoff-b` | The B stepping's whole sign-off at both levels (`signoff/fpi_slice_b.toml`, `signoff/fpi_top_b.toml`), its equivalence, the scan shift of the B slice and of the B top, and the ECO stage's slack (`check-route-b`); `make function-b` runs its bench only |
| `make handoff` | The hand-off views of both steppings in `build/handoff/STEPPING/LEVEL/`: database, DEF, GDS, netlist, SPEF of each corner, SDC of each mode, and for the slice its LEF and Liberty of each corner (`doc/integration.rst`) |
| `make model` | The Murphi models (outside CI); `make model-faults` shows each failing on wrong rules; `STEPPING=b` runs the reference model on B |
| `make vectors` | Regenerates the testbench vectors and compares them with `tests/cases/` |

Each stage writes a database and a DEF under `build/LEVEL/` and is redone only
when the content of its inputs changes. `doc/images` is made by `make images`
from `flow/lib/image.tcl` and `scripts/shrink_image.py`.
