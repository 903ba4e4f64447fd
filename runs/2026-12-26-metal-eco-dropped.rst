Release 1.3 metal-only ECO
==========================

Release 1.3 adds ``STATUS.REPORT_DROPPED`` and ``ID`` 0x484B4331 to release 1.2 (Piton-HKC specification, section
Release 1.3) in metal alone, on release 1.2's final database (final DEF ``a850e26f...``), with the spare sets that
release 1.2 placed. Every candidate change below was applied to that database by ``flow/metal_eco.tcl`` and timed
on it with the spares at their places, before the netlist change was fixed. All slacks in this record are the
layout tool's over its own extraction, setup at SS and hold over SS and FF, in ps; sign-off's figures are at the
end. Release 1.2's own worst setup path reads +20.8 ps this way (sign-off: +29.8 ps).

Where the logic is
------------------

The read multiplexer's first step (``misc_data`` into ``sampled_misc``) sits in the channel between the value
SRAMs ``w0_s0`` and ``w1_s0`` at x = 85 to 90 um, y = 199 to 209 um, where release 1.2's spare lattice has no set:
the nearest, set 54 at (12.3, 201.7), is 75 um away. The AXI address, write data and strobe registers and the local
reset sit at x = 177 to 181 um, y = 123 to 146 um, beside sets 47 (181.4, 138.6) and 50 (181.0, 159.6). The
response multiplexer of ``core_rdata`` (its misc pairs ``_066624_`` and ``_066633_``) sits at (180, 206), beside
set 55 (181.8, 201.7). Chain 0, the only chain of 844 flops, runs along the west edge (x = 12 to 20 um), past
set 51 (12.1, 180.6).

Nets that carry what the change needs were found by simulating release 1.2's final netlist with every address
word and random register states, and matching each net's values: ``word == STATUS`` and ``word == ID`` exist only
in the channel, so the change builds its own decode from buffered address nets beside the registers.

Candidates
----------

Each trial routed the touched nets on the database itself (``METAL_ECO_IN_PLACE=1``), except where the table says
held, which is the stage's own routing with every other wire held (below).

====  =======================================================  ===========  ==========  ========  ==============
Try   Change                                                   Flag D       Read [2]    ID [5]    Worst tapped
====  =======================================================  ===========  ==========  ========  ==============
1     read terms into ``misc_data`` via set 54; flag at 51     +79.0        -110.8      -131.7    +15.4
2     read terms at ``core_rdata``'s pairs via set 55          -61.0        +26.2       +136.4    n/a
3     as 2, a second status select for the read (set 52)       +21.0        +86.4       +95.4     -0.4
4     single-pin taps, a shared ``z & ~word[0]`` level         -16.4        -3.0        +28.3     +30.6
5     as 4, ``z`` by an AO21x1, next state by an AOI22         -37.4        +12.0       -20.0     +5.3
6     3's gates with single-pin taps                           +36.3        +118.4      +91.2     +36.3
6     the same, held                                           +9.7         +118.6      +97.3     +9.7
7     next state by an OAI21 and an AOI22, held                +170.5       +121.4      +100.0    +38.7
====  =======================================================  ===========  ==========  ========  ==============

- Try 1 put the read terms where the plan first placed them, ahead of ``sampled_misc``. The spare gates 75 um away
  put about 150 um of wire on the multiplexer's bit 2 and bit 5, behind x1 and x2 drivers, and the endpoints fell
  by about 200 and 260 ps. The long stubs on the write decode and the local reset also cost their existing paths
  over 90 ps. No choice of set reaches the channel, so a read term there is not metal-only.
- From try 2 the read terms join the misc group in the read's second step, at ``core_rdata``'s multiplexer, as the
  RTL patch now says (specification, section Release 1.3: the flag's state after the sampling edge is what bit 0
  reads at that edge). One NAND2x1 drove both the clear and a 60 um wire to the read: 143 ps with a 300 ps slew.
- Try 3 gave each its own select. An AOI22 with both inputs on the address register's own ``QN`` took every path
  behind that bit from +62.3 to -0.4 ps: a register's output is weak, so tries 4 and later tap only buffered nets,
  one gate pin each.
- Tries 4 and 5 added a level or a weak driver to the decode and lost. Try 6 kept try 3's gates with clean taps and
  met the goals in place, but held routing, which may not move other wires, took the flag's input 27 ps lower.
- Try 7 forms the next state as ``~((~report_dropped & keep_n) | ~reset_n)`` with ``keep_n = ~((status_n |
  wdata_n) & flag)``, so the status select passes two gates before the flop where it passed four. It is the change
  that was fixed.

The netlist change
------------------

``eco/report_dropped.change``, try 7. It touches 37 nets, which set the ceiling of rerouted nets in
``signoff/hkc_fast_drop.toml`` at 74 before the release's layout run:

- 17 new nets, each a spare's output.
- Nets cut (a load moves to a new net): ``_001277_`` (chain 0's link from ``u_egress.xfer_request[32]`` to
  ``u_egress.xfer_request[43]``), ``net4988`` and ``net4989`` (``~sampled_misc[2]`` and ``~sampled_misc[5]`` at the
  response multiplexer's misc pairs ``_066624_/B2`` and ``_066633_/B2``).
- Existing nets tapped: ``_015824_`` (word[9:4] == 0), ``net6284`` (word[3]), ``net7959`` (word[2]), ``net5001``
  (word[1]), ``net4998`` (~word[0]), ``net12813`` (word[0]), ``_015836_`` (write_byte0), ``net1284``
  (axi_wdata[2]), ``net9786`` (~report_dropped), ``net4482`` (~reset_n), ``clknet_leaf_56_clk`` (the flop's clock)
  and ``net33`` (chain 0's scan enable there).
- The tie nets of the five sets used: ``spare_47_low``, ``spare_50_low``, ``spare_51_low``, ``spare_52_low``,
  ``spare_55_low``.

Spares used, by set and kind:

====  ======================  ===============================================================================
Set   Place (um)              Cells
====  ======================  ===============================================================================
47    (181.4, 138.6)          NOR2x1, AND2x2, NAND2x1, INVx2, OAI22x1, AOI22x1, BUFx4
50    (181.0, 159.6)          AND2x2, NOR2x1, NAND2x1, AOI22x1
51    (12.1, 180.6)           SDFHx1 (the flag), BUFx4
52    (181.4, 180.6)          NAND2x1
55    (181.8, 201.7)          OR2x2, AND2x2, AO21x1
====  ======================  ===============================================================================

17 gates and one flop are used, and 543 gates and 55 flops
stay spare. Set 54's BUFx4 was kept free for the new scan links, which needed no buffer.

The flop is ``spare_51_SDFHx1``. Its clock is ``clknet_leaf_56_clk``, the ungated ``clk`` leaf of
``u_egress.xfer_request[32]``, an RVT flop 5.8 um away, after which it joins chain 0: it takes that flop's ``QN``
as ``SI`` (the link had no hold buffer), ``net33`` as ``SE``, and gives its ``QN`` to
``u_egress.xfer_request[43]``. Chain 0 grows from 844 to 845 flops and gains one inversion. The flop keeps its
instance name; the change file's ``pair`` line reads it as the RTL's ``u_regs.report_dropped_flag`` for the
equivalence proof.

What-if slacks of try 7, the fixed change, held routing, func (shift gives the same hold and 5.2 ns or more of
setup)::

    spare_51_SDFHx1/D              setup  +170.5   hold  +114.8
    spare_51_SDFHx1/SI             setup  +636.7   hold   +26.9
    u_egress.xfer_request[43]/SI   setup  +607.0   hold   +33.5
    core_rdata[2] via the read term       +121.4
    core_rdata[5] via the ID term         +100.0
    net4998 (~word[0], tapped)     setup   +38.7   (+54.4 in release 1.2)
    net5001 (word[1], tapped)      setup   +40.9   (+62.3)
    _015824_ (word[9:4] == 0)      setup   +48.3   (+63.8)
    worst of the layout            setup   +20.8   hold    +8.2   (release 1.2's own paths)

Routing
-------

The stage routes the 37 nets in a session read from the edited DEF, in which every other net's wiring has been
written as fixed special wiring of that net (``flow/metal_eco_routes.py hold``), so that the router sees it as
shapes and cannot move it; the routed nets' wiring is then spliced into the edited DEF. Routing the same change
on the database itself let the router move neighbouring wires, as it did in release 1.1's ECO (314 nets for 76
changed). The held route took 5 s on 8 threads and its router ended with no violation on the routed nets. It also
counts 536 violations between ports or held wires and the notch, which it reads as an obstruction; they are
release 1.2's shapes, unchanged, and sign-off's decks judge them.

Masks
-----

``make gds-xor`` compares release 1.2's GDS with release 1.3's layer by layer::

    GDS XOR PASS: 12 layers changed (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7), no front-end layer

So the respin takes twelve masks: V1 to V6 and M2 to M7. M1, V0 and every layer below, V7 to M9 and the cell
masters are unchanged. The check fails, naming the moved cell's front-end layers, on release 1.2's GDS with one
cell moved by a site (``make gds-xor-check``).

Sign-off of the change
----------------------

``signoff run signoff/hkc_fast_drop.toml`` on the working build of the fixed change gave these figures, which the
release run repeats (record Release 1.3 sign-off)::

    frozen: base_layers, ports, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=37 (ceiling 74)
    setup_slack_ns=0.029828 hold_slack_ns=0.006935 (release 1.2: the same)
    drc_violations=0 router_violations=0 ir_drop_pct=1.427 power_mw=148.69 wire_length_um=575637 (+775)
    equiv: 12764 of 12764 registers' next states proved equal to the synthesised netlist

Sign-off's setup and hold are release 1.2's, since its worst paths are release 1.2's own and the change's
endpoints keep over 100 ps. Its rerouted nets are exactly the 37 that the change touches.

The project's own checks on the change, beside sign-off:

- ``make drop-equivalence``: the final netlist, the spare flop read as ``u_regs.report_dropped_flag``, equals the
  patched RTL's synthesized netlist register by register (seconds). A proof against the RTL itself with free
  registers, as release 1.1's ECO had, ran out of its budget of 1,800 s undecided, both with the release's and with
  release 1.2's synthesis hints, and was not kept. ``make drop-equivalence-check``: a copy whose ID term reads the
  status select fails the proof at ``core_rdata[5]``.
- ``make drop-scan-equivalence``: with ``scan_en`` at 1, release 1.3's final netlist equals release 1.2's at 15,814
  of 15,816 compare points by structure; the two listed, ``spare_51_SDFHx1`` and ``u_egress.xfer_request[43]``,
  differ as the splice requires. A copy with one chain link moved fails, naming the register.
- ``make metal-eco-stop-check``: the edit step stops on a change line that needs a gate that set 55 does not have
  (``METAL ECO STOPPED: line 112: a cell would be added``), and writes nothing.
- ``make drop-points``: every touched net and register pin in both modes, as listed above.

Not checked here: a gate-level simulation with the layout's delays (sign-off's gate simulation runs the bench on
the final netlist from several start states, and its timing checks stand for the delays), and the chip's test
patterns for chain 0's new length and polarity.
