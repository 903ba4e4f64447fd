Piton-HKC
=========

Piton-HKC (`hkc`) is the hot-key request cache of one pipeline of a key-value switch. It hashes every parsed
GET and PUT, counts it in a count-min sketch, looks its 128-bit key up in a 2-way, 256-set cache, answers a GET
that hits with the cached 64-byte value, and forwards every other request unchanged. Keys that miss and grow hot
are reported to the CPU port, and the CPU installs keys and values over AXI4-Lite behind a write filter that keeps
a value made stale by a PUT out of the cache. The block takes one request every two cycles at 1.0625 GHz with a
fixed latency of 6 cycles, and is closed flat in ASAP7 with 14 SRAM macros, full scan and clock gating on an
L-shaped outline whose notch holds the pipeline's DMA block.

![Routed layout of hkc](doc/layout.png)

The picture is made by the flow's picture recipe from the final DEF of the run named below the table.

Targets and results
-------------------

The figures come from the run recorded in `runs/2026-12-25-signoff-2.rst`: a clean `make signoff` on the RTL of
commit f077ea6 with the layout scripts of commit 5abc700. Its verdict is `SIGNOFF PASS hkc: 29 passed` (frozen,
rebuilt, antenna, levels and faults have nothing to judge), and every one of the project's own checks passed.
Figures that rest on the SRAMs' typical-only timing and power views are estimates.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) | setup slack +53.7 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | sign-off slack |
| AXI4-Lite clock | 1882 ps, aligned with the core clock | met in the same runs | sign-off slack |
| Hold at SS and FF | at least 0 with 8 ps uncertainty | +25.0 ps at SS, +8.9 ps at FF | sign-off slack |
| Shift mode at 100 MHz | setup and hold met | setup +5.53 ns, hold +8.9 ps at FF | sign-off slack |
| Port budgets | request 376 ps in, reply 424 ps out, report 330 ps, AXI4-Lite 941 ps | met; reply output setup +97.9 ps at SS | sign-off slack and sdc |
| Core-domain skew | at most 80 ps | 46.3 ps at SS, 37.9 ps at FF | `checks/skew.py` |
| Port registers to their clock's mean | within 30 ps | 23.5 ps at SS and FF | `checks/skew.py` |
| SLVT share | at most 32% of cells | 0% | `checks/vt_ratio.py` |
| Static IR drop per rail | at most 2% | VDD 1.22%, VSS 1.07% (estimate) | sign-off ir |
| Utilization over the L | 52% | 52.03% of the 46,375 um2 L core | `checks/utilization.py` |
| Clock wiring root to leaf buffers on M6 and M7 only | 0 violations | 0 | `checks/rule_clock_layers.py` |
| One site of padding beside cells with five or more signal pins | 0 violations | 0 (placed and routed) | `checks/rule_padding.py` |
| Every fourth M7 track left free | 0 violations | 0 | `checks/rule_m7_tracks.py` |
| Throughput | one request every two cycles | reply interval 2.0 cycles | bench workload (goal) |
| Latency | fixed, at most 10 cycles | 6 cycles for every reply | bench workload (goal) |
| DRC and LVS | no class of error beyond a stock block's | both pass, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% of 539 lines and 253 branches | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Size | about 50,000 placed instances (the specification's size setting: 100,000 synthesized cells) | 50,818 standard cells after placement, 55,192 in the final layout with the clock tree and hold buffers (taps, fill and decap excluded); 45,050 synthesized | flow counts, sign-off placement and size |
| Scan | full scan, 16 chains | 16 chains: 15 on `clk` (844 or 845 flops), 1 on `s_axi_aclk` (89) | `checks/scan_shift.py` |
| Power | none | 125.8 mW on the workload at TT, 103.6 mW of it in the SRAMs (estimate) | sign-off power |

The outline is fixed at RTL freeze from the first synthesis: the die's bounding box is 274.158 x 210.87 um
(57,812 um2), the notch is 109.674 x 94.77 um, and the L covers 47,418 um2 of die and 46,375 um2 of core.

Status
------

The block is signed off: one clean `make signoff` gave SIGNOFF PASS at both corners in both modes, the three
rule checks report no violation on the routed database, and the workload shows one request every two cycles at
the fixed latency.

RTL freeze was declared at commit f077ea6, which set `FILTER_ENTRIES` to 32 so that the placed design comes
nearest 50,000 instances (46,538 synthesized cells at 48 entries, 45,064 at 32). From then on an RTL change needs a
reason from a report, a review or a failing test.

What is still open or weak:

- The port-register window has 6.5 ps of margin at SS, and it moved between 17 and 24 ps across layouts.
- One mutant survives (`rtl/hkc_regs.v` line 109, `commit_waiting` stuck at 0 in the access qualifier). It repeats
  a waiting COMMIT to the busy insertion engine, which ignores it, so no port shows it. The RTL's own command check
  catches it, and the bench's `commit_guard` assertion fails any run in which an access meets a waiting COMMIT.
- Sign-off's DRC deck sampled 124 of 616 windows of the die. The router's own check of the whole die found nothing.
- The Murphi models ran beside the first cache RTL rather than strictly before it. Their findings went into the
  interface contract before that RTL was integrated, and one RTL change followed from them.

Building and testing
--------------------

The repository builds from its own checkout with the installed tools. `build/` holds every result and is made
anew by make.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks, the bench in Verilator and in the four-state simulator, the flow through placement with its floorplan and scan check, the equivalence proof of the placed netlist, and the early constraint check |
| `make bench` | Every testbench run in Verilator, as sign-off runs them |
| `make model` | The Murphi models of the insertion protocol (needs the Debian package rumur; outside CI) |
| `make place`, `cts`, `route`, `final`, `gds` | The flow, stage by stage, each redone when its inputs' content changes |
| `make views` | The hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC, under `build/hkc/views/` |
| `make signoff` | A clean rebuild to GDS and views, the full sign-off run and the project's own checks |

Sign-off is the installed command `signoff`, which the project needs and does not contain. Its configuration is
`signoff/hkc.toml`, which includes the specification's limits in `signoff/hkc.limits.toml`. The tools that run
synthesis, layout, four-state simulation and equivalence, their versions and the step each runs are listed in
`tools/README.rst`.

Documents
---------

- `doc/specification.rst`: the design, its floorplan, clocking, resets, DFT and budgets
- `doc/interface.rst`: ports, registers and every outcome seen at them
- `doc/units.rst`, `doc/integration.rst`, `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/checks.rst`
- `tb/README.rst`: the testbench runs
- `runs/README.rst`: the run table and the record of each run that decided something
