Piton-HKC
=========

Piton-HKC (`hkc`) is the hot-key request cache of one pipeline of a key-value switch. It hashes every parsed
GET, PUT and DELETE, counts it in a count-min sketch, looks its 128-bit key up in a 2-way, 256-set cache, answers a
GET that hits with the cached 64-byte value, and forwards every other request unchanged. Keys that miss and grow
hot are reported to the CPU port, and the CPU installs keys and values over AXI4-Lite behind a write filter that
keeps a value made stale by a PUT or DELETE out of the cache. The block takes one request every two cycles at 1.0625 GHz with a
fixed latency of 6 cycles, and is closed flat in ASAP7 with 14 SRAM macros, full scan and clock gating on an
L-shaped outline whose notch holds the pipeline's DMA block. Release 1.2 is the same block closed at 1.25 GHz for
the chip's faster bin, on the same outline and pins, and release 1.3 adds a report-drop flag to it in metal alone.
Release 1.4 brings release 1.3's function back to 1.0625 GHz on release 1.1's outline with clock gating that cuts
the standard cells' power by nearly half.

![Routed layout of hkc](doc/layout.png)

The picture is made by the flow's picture recipe from the final DEF of the release run named below.

Release 1.0
-----------

Release 1.0 is commit da13563. A clean `make signoff` from a fresh checkout of that commit gave
`SIGNOFF PASS hkc: 30 passed` (frozen, antenna, levels and faults have nothing to judge) with every one of the
project's own checks passing, and `signoff run signoff/hkc.toml --release` passed on the same build. The run is
recorded in `runs/2026-12-25-release-1.0.rst`. The hand-off views are committed in `views/` and listed in the
integration notes, section Release 1.0.

Release 1.1
-----------

Release 1.1 adds DELETE requests (`op` 3), which release 1.0 forwarded as other requests, so that a DELETE of a
cached key left it valid. A DELETE is now looked up and handled as a PUT by the cache, the write filter, the
armed insertion and the sketch, and forwarded with op class 3; `ID` reads 0x484B4311. It is made as a functional
ECO on release 1.0's routed database (`make eco`, `flow/eco.tcl`), with the RTL and bench changes as one patch
in `eco/`, while `rtl/` and the flow of release 1.0 stay as they were and release 1.0 rebuilds to the same final
DEF. Its sign-off configuration is `signoff/hkc_delete.toml`, and its hand-off views are in `views/release-1.1/`.

Release 1.1 is commit 2813a5a. A clean `make signoff` from a fresh checkout of that commit, with an empty home
directory, gave `SIGNOFF PASS hkc: 30 passed` and `SIGNOFF PASS hkc_delete: 31 passed` on one build with every own
check passing on both layouts, and `signoff run signoff/hkc_delete.toml --release` passed on the same build.
Release 1.0's final DEF from that build is byte for byte the working tree's. The runs are recorded in
`runs/2026-12-26-eco-delete.rst` and `runs/2026-12-26-release-1.1.rst`.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Sign-off, and the release bars on the same build | SIGNOFF PASS hkc, 30 passed | SIGNOFF PASS hkc_delete, 31 passed |
| Setup slack, SS | +56.5 ps | +56.5 ps (goal at least +46.5) |
| Hold slack, SS / FF | +35.9 / +7.1 ps | +35.9 / +7.1 ps (goal at least +5.1) |
| Cells added / removed by the ECO | | 31 / 5 (goals at most 60 each): 9 gates, 22 tap buffers |
| Released cells moved, resized | | 0, 0 |
| Placed standard cells in the final layout | 55,604 | 55,630 |
| Skew at SS / FF, port window | 41.0 / 38.0 ps, 14.4 / 9.5 ps | 41.0 / 37.8 ps, 14.4 / 9.5 ps |
| IR drop, worst rail | 1.32% (estimate) | 1.32% (estimate) |
| Power on the workload | 126.5 mW (estimate) | 126.5 mW (estimate) |
| Three rule checks | 0 violations | 0 violations |
| Coverage, mutants | 100%, 29 of 30 and 20 of 20 | 100%, 29 of 30 and 20 of 20 |
| LEF abstract | | equal to release 1.0's |

Release 1.2
-----------

Release 1.2 is the 1.25 GHz speed grade: release 1.1's function, cycle for cycle, laid out anew from synthesis at
an 800 ps core period on release 1.1's die, notch, pins, reserved tracks, port budgets and clock insertion delays,
so that the chip swaps it in with no floorplan or clock change. It needs no RTL change of its own. The stage scripts
are release 1.0's, with the grade's settings in `fast/fast.mk`: rail feeds in the power grid, spare cells, a trim
of each clock's insertion delay to release 1.1's, SLVT only on paths that still fail after repair, and a timing
ECO stage on the routed database. Its sign-off configuration is `signoff/hkc_fast.toml`, with the locked limits in
`signoff/hkc_fast.limits.toml`, and its hand-off views are in `views/release-1.2/`. Releases 1.0 and 1.1 rebuild
to their released final DEFs beside it.

Release 1.2 is commit 7241224. A clean `make signoff` from a fresh checkout of that commit, with an empty home
directory, gave `SIGNOFF PASS hkc: 30 passed`, `SIGNOFF PASS hkc_delete: 31 passed` and `SIGNOFF PASS hkc_fast: 31
passed` on one build in 117 minutes, with every own check passing on the three layouts, and `signoff run signoff/hkc_fast.toml --release` passed on the same build. The
final DEFs of releases 1.0 and 1.1 from that build are the released ones, byte for byte. The runs are recorded in
`runs/2026-12-26-fast-first-place.rst`, `runs/2026-12-26-fast-layouts.rst`, `runs/2026-12-26-fast-timing-eco.rst`
and `runs/2026-12-26-release-1.2.rst`. `doc/layout-release-1.2.png` is the grade's final layout, drawn by
`make fast-picture`.

| Figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Core clock, AXI4-Lite clock | 941, 1882 ps | 941, 1882 ps | 800, 1600 ps |
| Throughput, latency | 531 M requests/s, 6 cycles | 531 M requests/s, 6 cycles | 625 M requests/s, 6 cycles (4.8 ns) |
| Sign-off in the release run | SIGNOFF PASS hkc, 30 passed | SIGNOFF PASS hkc_delete, 31 passed | SIGNOFF PASS hkc_fast, 31 passed |
| Setup slack, SS | +56.5 ps | +56.5 ps | +29.8 ps |
| Hold slack, FF | +7.1 ps | +7.1 ps | +6.9 ps |
| Skew at SS / FF, port window | 41.0 / 38.0 ps, 14.4 / 9.5 ps | 41.0 / 37.8 ps, 14.4 / 9.5 ps | 42.3 / 31.3 ps, 11.2 / 11.5 ps |
| Mean insertion of `clk`, `s_axi_aclk` at SS / FF | 294.1 / 172.3 ps, 266.4 / 158.2 ps | the same | 303.6 / 177.0 ps, 271.0 / 162.4 ps (goal within 10 ps of release 1.1's) |
| SLVT share | 0% | 0% | 0.0% (2 of 56,506 cells) |
| Utilization over the L | 52.07% | 52.07% | 52.35% (at most 54%), spare cells included |
| IR drop, VDD / VSS | 1.22 / 1.32% (estimate) | 1.22 / 1.32% (estimate) | 1.43 / 0.91% (estimate; aim 1.32%) |
| Power on the workload at TT | 126.5 mW (estimate) | 126.5 mW (estimate) | 148.7 mW (estimate) |
| Three rule checks | 0 violations | 0 violations | 0 violations |
| LEF abstract | | equal to release 1.0's | equal to release 1.1's |

Release 1.3
-----------

Release 1.3 adds `STATUS[2]` `REPORT_DROPPED`, a sticky flag that tells the CPU in one read that the report queue
lost a hot key (write 1 to clear; a drop at the edge of a clearing write leaves it set), and reads `ID` 0x484B4331.
It is made in metal alone on release 1.2's final database, with 17 of release 1.2's spare gates and one spare flop:
every cell, fill and tap of release 1.2 keeps its master and place, the power grid keeps every shape, and only
wires and vias from M2 to M7 change (`eco/drop.mk`, `flow/metal_eco.tcl`, the netlist change in
`eco/report_dropped.change`). The RTL, bench and model changes are one patch, `eco/report_dropped.patch`, applied
after the DELETE patch. Its sign-off configuration is `signoff/hkc_fast_drop.toml`, with release 1.2's locked
limits and goals fixed before the first run; its LEF abstract is release 1.2's file, and its Liberty and SDC views
are in `views/release-1.3/`. Releases 1.0, 1.1 and 1.2 rebuild to their released final DEFs beside it.

Release 1.3 is commit 809993c. A clean `make signoff` from a fresh checkout, with an empty home directory (cloned
at 3ecd8d0 and brought forward to 809993c, which adds only records, before its first sign-off step), gave
SIGNOFF PASS on `hkc` (30 passed), `hkc_delete` (31), `hkc_fast` (31) and `hkc_fast_drop` (31) on one build in
174 minutes, with every own check passing on the four layouts and release 1.3's proofs, stop check and mask
comparison passing, and `signoff run signoff/hkc_fast_drop.toml --release` passed on the same build. The final
DEFs of releases 1.0 to 1.2 from that build are the released ones, byte for byte. The runs are recorded in
`runs/2026-12-26-metal-eco-dropped.rst` and `runs/2026-12-26-release-1.3.rst`. Release 1.3's layout differs from
release 1.2's picture (`doc/layout-release-1.2.png`) only in the wires of 37 nets.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Sign-off in the release run | SIGNOFF PASS hkc_fast, 31 passed | SIGNOFF PASS hkc_fast_drop, 31 passed |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 (goals 0) |
| Nets routed again | | 37, the nets that the change touches (goal at most 74) |
| Setup slack, SS | +29.8 ps | +29.8 ps (goal at least +19.8) |
| Hold slack, FF | +6.9 ps | +6.9 ps (goal at least +4.9) |
| New endpoints, layout tool's timing | | flag +170.5 ps, `core_rdata[2]` +121.4 ps, `core_rdata[5]` +100.0 ps; scan links hold +26.9 / +33.5 ps at FF |
| Masks that change | | 12: M2 to M7 and V1 to V6, no front-end layer |
| Scan chains | 15 on `clk` (844 or 845 flops), 1 on `s_axi_aclk` (89) | chain 0 grows from 844 to 845 flops; longest 845 |
| Throughput, latency | 625 M requests/s, 6 cycles | the same |
| IR drop VDD, power on the workload | 1.43%, 148.7 mW (estimates) | the same |
| Spare cells left | 560 gates, 56 flops | 543 gates, 55 flops |
| LEF abstract | equal to release 1.1's | release 1.2's file |

Release 1.4
-----------

Release 1.4 is the product grade for the chip that carries four caches at 1.0625 GHz: release 1.3's function cycle
for cycle (DELETE, `REPORT_DROPPED`, `ID` 0x484B4331) on release 1.1's die, pins and LEF abstract, with clock gates
on the register groups that load seldom and on every SRAM clock pin, and a spare lattice that reaches every part of
the block. The layout's RTL is one patch, `eco/low_power.patch`, applied after the DELETE and `REPORT_DROPPED`
patches; the layout is new from synthesis on (`lp/lp.mk`, every stage at six threads), with release 1.2's power
grid. The layout's sign-off configuration is `signoff/hkc_lp.toml`, with the locked limits in
`signoff/hkc_lp.limits.toml`; its LEF abstract is checked against release 1.1's file. `doc/layout-release-1.4.png`
is the final layout of the part that ships, with the core reset term below, drawn by `make lp-picture`.

Release 1.4 was released at commit b3d2ff5: a clean `make signoff` of that commit gave SIGNOFF PASS on all five
releases with every own check passing, in 219 minutes, and `signoff run signoff/hkc_lp.toml --release` passed on
that build (record Release 1.4 sign-off).

The part that ships adds a core reset term to the AXI slave: it raises a ready signal only at an `s_axi_aclk` edge
at which `rst_n` is high, so that a core reset first sampled two `clk` edges before a transfer stops it, where the
layout as released takes it. The term is a second patch, `eco/axi_core_reset.patch`, made in metal alone on the
released final database with two gates of spare set 8 (`eco/axi_core_reset.change`, in `build/hkc_lp_reset`), so
that every cell, the clock tree, the scan chains and the pins stay as released. The change has its own sign-off
configuration, `signoff/hkc_lp_reset.toml`, with release 1.4's locked limits, a `[frozen]` table on the layout's
base layers, ports, pins, pin order and outline, and goals of its own. Its Liberty and SDC views, the release's
hand-off views, are in `views/release-1.4/`; `signoff/hkc_lp.toml` keeps judging the layout as released, with its
views in `views/release-1.4-layout/`. A clean `make signoff` of commit e54e34d rebuilt both final DEFs byte for
byte and gave `SIGNOFF PASS hkc_lp_reset: 31 passed`, with every own check passing on the changed layout, and
`signoff run signoff/hkc_lp_reset.toml --release` passed on the same layout (record Core reset term signed off).

| Figure | Release 1.1 | Release 1.4's layout (b3d2ff5) | Release 1.4 with the core reset term |
|---|---|---|---|
| Sign-off | SIGNOFF PASS hkc_delete, 31 passed (release run); SIGNOFF OPEN, 27 passed, at e54e34d | SIGNOFF PASS hkc_lp, 31 passed (release run); SIGNOFF OPEN, 27 passed, at e54e34d | SIGNOFF PASS hkc_lp_reset, 31 passed, at e54e34d |
| Locked resets run | 3 errors (listed miss) | 3 errors (listed miss) | passes |
| Coverage, mutants | 100%, 29 of 30 and 20 of 20 (release run) | 100%, 27 of 30 and 20 of 20 (release run) | 100% of 579 lines and 260 branches, 27 of 30 and 20 of 20 |
| Cells added, removed, moved, resized | | | 0, 0, 0, 0 (goals 0) |
| Nets routed again | | | 6, the nets that the change touches (goal at most 12) |
| Masks that change | | | M2 to M6 and V1 to V5, no front-end layer |
| Standard-cell power on the workload at TT (goal at most 20.6 mW) | 22.83 mW | 12.17 mW | 12.17 mW |
| SRAM Liberty power, model estimate | 53.63 mW | 17.41 mW | 17.41 mW |
| Setup at SS, hold at FF (sign-off) | +56.5, +7.1 ps | +38.9, +9.8 ps | +38.7 ps (`rst_n` to `u_axi.read_ready`, goal at least +28.9), +9.8 ps (goal at least +7.8) |
| IR drop VDD / VSS (estimates) | 1.22 / 1.32% | 0.66 / 0.48% (aim 1.32% on VDD) | 0.66 / 0.48% |
| Mean insertion of `clk` at SS / FF | 294.1 / 172.3 ps | +7.3 / +6.7 ps against release 1.1 | the same |
| Skew at SS / FF, port window (own script) | 41.0 / 37.8 ps, 14.4 / 9.5 ps | 77.6 / 54.4 ps, 17.6 / 12.7 ps (chain ends included) | the same |
| Sign-off's port skew of `clk` at SS | 24.3 ps of 47.05 | 40.7 ps of 47.05 | the same |
| Scan chains | 15 on `clk` (844 or 845), 1 on `s_axi_aclk` (89) | 15 on `clk` (845 or 846), 1 on `s_axi_aclk` (89) | the same |
| Spare sets | none | 20, every row within 40 um of one | the same; set 8's AND2x2 and AO21x1 are used |
| Clock gates | 102 | 200 in the RTL (18 on SRAM pins), 475 in the final netlist with the clock tree stage's copies | the same |
| LEF abstract | | release 1.1's file | release 1.1's file |

Targets and results
-------------------

The figures come from the release run, on the RTL of commit f077ea6 (RTL freeze) with the layout scripts of
commit da13563. Figures that rest on the SRAMs' typical-only timing and power views are estimates.

| Target | Limit | Measured | Measured by |
|---|---|---|---|
| Core clock | 941 ps (1.0625 GHz) | setup slack +56.5 ps at SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty | sign-off slack |
| AXI4-Lite clock | 1882 ps, aligned with the core clock | met in the same runs | sign-off slack |
| Hold at SS and FF | at least 0 with 8 ps uncertainty | +35.9 ps at SS, +7.1 ps at FF | sign-off slack |
| Shift mode at 100 MHz | setup and hold met | setup +5.49 ns, hold +7.1 ps at FF | sign-off slack |
| Port budgets | request 376 ps in, reply 424 ps out, report 330 ps, AXI4-Lite 941 ps | met; reply output setup +95.8 ps at SS | sign-off slack and sdc, path report |
| Core-domain skew | at most 80 ps | 41.0 ps at SS, 38.0 ps at FF | `checks/skew.py` |
| Port registers to their clock's mean | within 30 ps | 14.4 ps at SS, 9.5 ps at FF (sign-off's own port skew 24.3 ps of its 47 ps) | `checks/skew.py`, sign-off clocks |
| SLVT share | at most 32% of cells | 0% | `checks/vt_ratio.py` |
| Static IR drop per rail | at most 2% | VDD 1.22%, VSS 1.32% (estimate) | sign-off ir |
| Utilization over the L | 52% | 52.07% of the 46,375 um2 L core | `checks/utilization.py` |
| Outline | 274.158 x 210.87 um bounding box, fixed at RTL freeze | 57,812 um2 | sign-off goals |
| Clock wiring root to leaf buffers on M6 and M7 only | 0 violations | 0 on 218 tree nets | `checks/rule_clock_layers.py` |
| One site of padding beside cells with five or more signal pins | 0 violations | 0 (placed and routed) | `checks/rule_padding.py` |
| Every fourth M7 track left free | 0 violations | 0 | `checks/rule_m7_tracks.py` |
| Throughput | one request every two cycles | reply interval 2.0 cycles | bench workload (goal) |
| Latency | fixed, at most 10 cycles | 6 cycles for every reply | bench workload (goal) |
| DRC and LVS | no class of error beyond a stock block's | both pass, 0 router violations | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | 100% of 539 lines and 253 branches | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Size | about 50,000 placed instances (the specification's size setting: 100,000 synthesized cells) | 50,818 standard cells after placement, 55,604 in the final layout with the clock tree and hold buffers (taps, fill and decap excluded); 45,050 synthesized | flow counts, sign-off placement and size |
| Scan | full scan, 16 chains | 16 chains: 15 on `clk` (844 or 845 flops), 1 on `s_axi_aclk` (89) | `checks/scan_shift.py` |
| Hand-off views | LEF and Liberty accepted against the final run | committed views equal the rebuilt ones; LEF: 1,219 pins reached and 1,071 reserved tracks routed by the router; Liberty: 1,212 ports within 1% or 1 ps of flat timing at SS, TT and FF | sign-off rebuilt, `checks/abstract_check.tcl`, `checks/liberty_check.py` |
| Power | none | 126.5 mW on the workload at TT, 103.6 mW of it in the SRAMs (estimate) | sign-off power |

The outline is fixed at RTL freeze from the first synthesis: the die's bounding box is 274.158 x 210.87 um
(57,812 um2), the notch is 109.674 x 94.77 um, and the L covers 47,418 um2 of die and 46,375 um2 of core.

Status
------

The testbench's reset check holds every release to the requirement that no port accepts a transfer while the
logic behind it is in reset: a transfer taken from the third edge of a core reset up to the first edge with
`rst_n` high again fails the run. A transfer at a reset's first or second edge was offered before the reset could
be seen under the AXI output budget, and the reset ends it with `SLVERR`.

- Release 1.4 with its core reset term, the part that ships, meets it. A clean `make signoff` of commit e54e34d
  gave `SIGNOFF PASS hkc_lp_reset: 31 passed`, with coverage and mutants measured and every own check, proof and
  path report passing, so it is signed off (record Core reset term signed off).
- Releases 1.0 to 1.3, and release 1.4's layout without the term, break it: their AXI slave raises ready one
  `s_axi_aclk` edge ahead from `core_ready`, `rst_n` one `clk` edge late, and so takes a transfer when `rst_n` was
  first sampled low two `clk` edges before it (3 errors in the resets run). They are released and not changed.
  Each is listed in `signoff/pending` with its resets run, the same run on the netlists, and coverage and mutants,
  which sign-off measures only when every run passes, so their sign-off runs end `SIGNOFF OPEN` (26 passed for
  release 1.0, 27 for the others, in the same clean run) and they are not signed off at this commit. Their final
  DEFs rebuild byte for byte, and every other check of sign-off and every own check passes on them.

Each release run gave SIGNOFF PASS at both corners in both modes with the testbench of its day, the three rule
checks report no violation on any of the routed databases, and the workload shows one request every two cycles
at the fixed latency, at 1.0625 GHz in releases 1.0, 1.1 and 1.4 and at 1.25 GHz in releases 1.2 and 1.3.
Release 1.3 met every goal of its metal-only change, and release 1.4 its power goal (12.17 mW of standard cells
against 20.6).

RTL freeze was declared at commit f077ea6, which set `FILTER_ENTRIES` to 32 so that the placed design comes
nearest 50,000 instances (46,538 synthesized cells at 48 entries, 45,064 at 32). From then on an RTL change needs a
reason from a report, a review or a failing test. The files in `rtl/` are still those of the freeze, and release
1.1's change stands as the patch in `eco/`.

What is still open or weak:

- In releases 1.0 and 1.1, sign-off's own port skew of `clk` at SS is 24.3 ps, against 14.4 ps on our script. Its extraction gives about
  8% less capacitance than the layout tool's, which the clock trunks are tuned on, so the plan's 30 ps window holds
  with 10 ps of margin on our script only. Sign-off's own limit (47 ps) is met with 22.8 ps to spare. In release
  1.2 sign-off's own port skew of `clk` is 14.1 ps at SS of its 40 ps, and ours 11.2 ps.
- Hold at FF in releases 1.0 and 1.1 is +7.1 ps, on a scan path inside the key store.
- The resets run of releases 1.0 to 1.3 and of release 1.4's layout fails the locked testbench's reset check
  (section Status), so sign-off measures no coverage and draws no mutants for them; their figures below and in
  the tables above are those of their release runs.
- One mutant survives (`rtl/hkc_regs.v` line 109, `commit_waiting` stuck at 0 in the access qualifier). It repeats
  a waiting COMMIT to the busy insertion engine, which ignores it, so no port shows it. The RTL's own command check
  catches it, and the bench's `commit_guard` assertion fails any run in which an access meets a waiting COMMIT.
- Sign-off's DRC deck sampled 124 of 616 windows of the die. The router's own check of the whole die found nothing.
- The LEF abstract gives the L on the `OVERLAP` layer, which the kit's technology LEF leaves commented out, so the
  chip's technology LEF must define it. The abstract was tried in OpenROAD's router only.
- The hand-off SPEF, and the Liberty views written over it, come from the layout tool's extraction, which gives
  about 8% more wire capacitance than sign-off's. Flat timing of the final layout with that SPEF gives +51.4 ps of
  setup slack and +10.6 ps of hold slack at FF, where sign-off gives +56.5 and +7.1 ps, so port arcs of the views
  can be a few picoseconds optimistic in hold against sign-off's own extraction.
- Release 1.1's ECO rebuilt the read-data multiplexer of bit 4 for the new `ID` constant (9 gates), because no
  rewiring and no one-gate fix with a released net was proved there, and 22 released nets feed the new gates
  through tap buffers at their drivers. Its proofs hold `scan_en` at 0. With `scan_en` at 1, release 1.1's final
  netlist is proved equal to release 1.0's at every register, clock-gate enable, SRAM input and output port but six
  SRAM enables (the key SRAMs' chip enables and the sketch SRAMs' read enables), which the DELETE decode drives in
  shift too (`make eco-scan-equivalence`); the proof fails on a copy with one chain link moved.
- Release 1.2's IR drop on VDD is 1.43%, 0.11 points above release 1.1's worst rail, which the grade aimed not to
  exceed. The rail feeds took it from 1.75% and VSS from 1.27% to 0.91%, but the peak is at a sketch register file,
  whose M4 supply stripes the feeds do not reach. The limit of 2% is met; the chip's share on VDD falls from 0.78%
  to 0.57% (integration notes, section Release 1.2).
- Release 1.2's mean insertion of `clk` at SS is 9.5 ps above release 1.1's, within the 10 ps that the chip allows
  but with 0.5 ps to spare. The insertion trim took 2.4 ps off it by resizing the root buffer; more would need a
  shallower tree, which the tree builder was not asked for.
- Release 1.2's timing ECO has run its SLVT step, its insertion trim and its slew repair on real layouts; its
  sizing and buffering of failing paths, and the rerouting behind them, have not yet changed a layout, and its
  hold repair has not run (record Timing ECO of the 1.25 GHz grade; layout flow, section Release 1.3). It has no
  metal-only setting yet, since release 1.3 needed no timing fix.
- Release 1.2's VDD drop of 1.43% stands in release 1.3, whose grid is frozen.
- Release 1.3 reads `STATUS` bit 2 and `ID` bit 5 in the read's second step, at the response multiplexer, not where
  the plan first put them: release 1.2 has no spare set within 70 um of the read multiplexer's first step, and
  terms there missed setup by up to 132 ps (record Release 1.3 metal-only ECO). The value read is the one the
  first step would have sampled, because no write is performed at a read's edge and the address holds until
  the response; the bench checks it at every edge around a drop.
- Release 1.3's taps cost release 1.2's paths through the address decode up to 23 ps (`~word[0]` from +54.4 to
  +38.7 ps in the layout tool's timing), and its new wires move arcs of the Liberty views by up to 7 ps (a reply
  output, by coupling); the integration notes give each port group's change.
- Release 1.3's own equivalence proof compares its final netlist with the patched RTL's synthesized netlist; a
  proof against the RTL itself with free registers ran out of its 30-minute budget undecided. Sign-off's rtl and
  equiv checks prove the chain from the RTL to the final netlist.
- The metal-only ECO's router reads the die's notch as an obstruction and counts 536 violations between release
  1.2's ports and held wires and the notch; they are release 1.2's shapes, and sign-off's decks pass them.
- Hold at FF in release 1.2 is +6.9 ps, and release 1.2's hold buffers are RVT but for ten that setup repair later
  made LVT.
- Release 1.4's sign-off port skew of `clk` is 40.7 ps at SS of its 47.05 ps. Sign-off counts the first and last
  flop of each scan chain as port registers, so the clock tree stage moves any chain end that arrives more than
  20 ps from its clock's mean; five ends moved. The scan ports' Liberty arcs moved by up to 299 ps against release
  1.1 (integration notes, section Release 1.4), with nanoseconds of margin in shift.
- Release 1.4's clock spread is wider than release 1.1's (77.6 ps at SS of the 80 ps limit), and the views' latest
  `clk` path is 42 ps later at SS, because nearly nine tenths of the registers sit behind gates and the reply's
  transfer registers on the free tree come last (integration notes, section Release 1.4). The layout needs the
  clock tree stage's gate copies and LVT gates to keep the mean insertion within 10 ps (record Release 1.4 layouts).
- Release 1.4's mutants: sign-off's runs on the layout at b3d2ff5 and on the part that ships leave the same two
  drawn survivors besides the guarded one. Mutant 25 (one bit of
  the stale-flag clear mask) is caught at the ports by a directed case of `make lp-mutant-tests`. Mutant 20 (a
  `commit_set` bit in one state bank's install decode) cannot reach a port with `scan_en` at 0: a property proof
  shows that the bank's clock gate is closed at every install that the wrong decode would take, and the case
  catches it once the gate is forced open. The 31 own mutants that drop the reset term from one register gate
  enable each are caught by a check bound into every clock gate that each register gate is open at every edge of
  its unit's reset (`make lp-mutant-tests`). The locked bench has not been run on these 31 copies; such a
  mutant leaves unreset registers that are read only after a load, which the bench's ports may not show.
- Release 1.4's core reset term has no proof of its own. A proof of the changed final netlist against the
  release's RTL with free registers ran out of its budget undecided after 23 minutes, and a proof against the
  synthesized netlist with registers paired by name cannot pair the clock tree stage's gate copies. Sign-off's
  equiv and rtl checks prove the chain from the RTL to the final netlist. The scan-mode comparison script cannot
  read release 1.4's netlist, whose scan outputs are driven by assign statements, and was not run on it.
- Release 1.4's worst setup path is now `rst_n` to `u_axi.read_ready` through the metal change, +38.7 ps at SS in
  sign-off and +27.0 ps in the layout tool's timing. The change's new wires move a reply output's clock-to-output
  arc by up to 11.6 ps and `s_axi_aresetn`'s hold arc by up to -58.2 ps against release 1.4 at b3d2ff5, and
  `rst_n` gains setup and hold arcs to `s_axi_aclk` (integration notes, section Release 1.4).
- CI places and proves release 1.4's layout before the core reset term, which is made only after routing.
- The reference model expects no `ARMED_MATCH` for a PUT whose `e2` is the edge of a write that cancels the arm
  (a `KEY` write or `FILTER_CLEAR`), where the RTL and the interface note give `ARMED_MATCH`. No testbench case
  reaches that edge, so no run fails on it.
- The Murphi models ran beside the first cache RTL rather than strictly before it. Their findings went into the
  interface contract before that RTL was integrated, and one RTL change followed from them.

Building and testing
--------------------

The repository builds from its own checkout with the installed tools. `build/` holds every result and is made
anew by make. `.ci/run` in a fresh clone of commit 7d03f2a, with an empty home directory and an empty environment
but for `PATH`, gave `ci: 11 passed, 0 failed` in 19 minutes beside a sign-off run, with every listed miss reported
open; `make signoff` from a clean checkout of commit e54e34d ended with status 0 in 171 minutes, with
`SIGNOFF PASS` on release 1.4 with the core reset term and the five releases `SIGNOFF OPEN` on their listed rows
alone (record Core reset term signed off).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design and bench checks of the five releases and of release 1.4's core reset term side by side, with coverage and mutants on release 1.0 and on the part that ships (release 1.4 with the term); that part's bench in the four-state simulator; and release 1.4's layout through global placement with its floorplan and scan check, the equivalence proof of the placed netlist against its RTL, and sign-off's early check on the placed DEF |
| `make bench` | Every testbench run in Verilator, as sign-off runs them |
| `make model` | The Murphi models of the insertion protocol (needs the Debian package rumur; outside CI) |
| `make place`, `cts`, `route`, `final`, `gds` | The flow, stage by stage, each redone when its inputs' content changes |
| `make views` | The hand-off views: GDS, DEF, LEF, Liberty per corner, netlist, SPEF and SDC, under `build/hkc/views/` |
| `make update-views` | Copies the LEF, Liberty and SDC views into `views/` after a layout change |
| `make reports` | The worst paths by clock, port group and mode, and the figures of the three known risks |
| `make signoff` | A clean rebuild to GDS and views of releases 1.0 to 1.4 and of release 1.4's core reset term, then two streams side by side: the full sign-off run of each configuration, one at a time (log `build/signoff/runs.log`), and each release's own checks, ECO proofs and path reports (log `build/signoff/checks.log`) |
| `make eco-rtl`, `eco-bench` | Release 1.1's patch applied to a copy of the sources in `build/hkc_delete/src`, and its bench in Verilator |
| `make eco`, `eco-views`, `eco-equivalence` | The ECO on release 1.0's routed database, release 1.1's views, and the proof of its final netlist against the patched RTL |
| `make eco-register-check` | Shows the ECO stopping on a patch that adds a register |
| `make update-eco-views` | Copies release 1.1's LEF, Liberty and SDC views into `views/release-1.1/` |
| `make eco-scan-equivalence`, `eco-scan-equivalence-check` | Release 1.1's final netlist against release 1.0's with `scan_en` at 1, and the same check failing on a moved chain link |
| `make fast`, `fast-views`, `fast-checks` | Release 1.2: the grade's layout from synthesis to GDS in `build/hkc_fast`, its views, and the own checks on it |
| `make update-fast-views` | Copies release 1.2's LEF, Liberty and SDC views into `views/release-1.2/` |
| `make liberty-compare` | The worst change of each port group's Liberty arcs from release 1.0 to 1.1, from 1.1 to 1.2, from 1.2 to 1.3 and from 1.1 to 1.4 |
| `make drop-rtl`, `drop-bench` | Release 1.3's patch applied after the DELETE patch to a copy of the sources in `build/hkc_fast_drop/src`, and its bench |
| `make drop`, `drop-views`, `drop-checks` | Release 1.3: the metal-only ECO on release 1.2's final database in `build/hkc_fast_drop`, its views and the own checks on it |
| `make drop-points` | Every net that release 1.3's change touches, and every register pin on one, timed in both modes |
| `make drop-equivalence`, `drop-equivalence-check` | Release 1.3's final netlist proved equal to its synthesized netlist, and the proof failing on a copy with a wrong select |
| `make drop-scan-equivalence`, `drop-scan-equivalence-check` | Release 1.3's final netlist against release 1.2's with `scan_en` at 1, and the same check failing on a moved chain link |
| `make metal-eco-stop-check` | Shows the metal-only ECO stopping on a change that needs a cell that release 1.2 lacks |
| `make gds-xor`, `gds-xor-check` | The layers that change between release 1.2's and 1.3's GDS, and the check failing on a GDS with a moved cell |
| `make update-drop-views` | Copies release 1.3's Liberty and SDC views into `views/release-1.3/` and compares its LEF with release 1.2's |
| `make lp-rtl`, `lp-bench`, `lp-layout-bench` | Release 1.4's patches applied after the other two to copies of the sources, the layout's in `build/hkc_lp/src` and the shipping part's with the core reset term in `build/hkc_lp_reset/src`, and the bench of each |
| `make lp`, `lp-views`, `lp-layout-views`, `lp-checks` | Release 1.4: the layout from synthesis to GDS in `build/hkc_lp`, the core reset term in metal on it, the views of the changed layout and of the layout, and the own checks on the changed layout |
| `make lp-cts-power`, `LP_VARIANT=base` or `registers` | Power after the clock tree on the workload, for release 1.4 or for the lever comparison's layouts |
| `make lp-spare-reach-check`, `lp-sram-clock-check` | The spare reach check failing on a layout without one set or without any, and the SRAM clock assertion failing on an RTL copy that misses a commit write |
| `make lp-mutant-tests` | A directed case that catches mutant 25 of release 1.4's sign-off run at the ports, the proof that mutant 20 cannot reach a port with `scan_en` at 0, with both seen to fail on bad variants, and the check that every register clock gate opens during reset, which must catch each of the 31 register gate enables with its reset term dropped |
| `make lp-reset-final`, `lp-reset-points`, `lp-reset-gds-xor` | Release 1.4's core reset term made in metal on its final database in `build/hkc_lp_reset`, the timing of the touched nets in both modes, and the layers that change against the layout's GDS |
| `make lp-ci-flow`, `lp-equivalence`, `lp-early` | CI's steps on release 1.4's placed layout |
| `make update-lp-views`, `lp-picture` | Copies the Liberty and SDC views of release 1.4 with the core reset term into `views/release-1.4/` and those of its layout into `views/release-1.4-layout/`; draws `doc/layout-release-1.4.png` |

Sign-off is the installed command `signoff`, which the project needs and does not contain. Its configuration is
`signoff/hkc.toml`, and release 1.1's is `signoff/hkc_delete.toml`; both include the specification's limits in
`signoff/hkc.limits.toml`. Release 1.2's is `signoff/hkc_fast.toml`, with the grade's limits in
`signoff/hkc_fast.limits.toml`, which release 1.3's `signoff/hkc_fast_drop.toml` includes too. Release 1.4's is
`signoff/hkc_lp.toml`, with its limits in `signoff/hkc_lp.limits.toml`, which the core reset term's
`signoff/hkc_lp_reset.toml` includes too. The ECO's patch step also needs the SAT solver `z3`, which the machine provides. The tools that run
synthesis, layout, four-state simulation and equivalence, their versions and the step each runs are listed in
`tools/README.rst`.

Documents
---------

- `doc/specification.rst`: the design, its floorplan, clocking, resets, DFT and budgets
- `doc/interface.rst`: ports, registers and every outcome seen at them
- `doc/units.rst`, `doc/integration.rst`, `doc/design_review.rst`, `doc/protocol_models.rst`, `doc/checks.rst`
- `tb/README.rst`: the testbench runs
- `runs/README.rst`: the run table and the record of each run that decided something
