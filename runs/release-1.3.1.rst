Release 1.3.1
=============

Release 1.3.1 makes ``STATUS.TAG_ERR`` write-1-to-clear as a metal-only ECO on
the base layers of release 1.3 (specification, release 1.3.1). This record
gives how the base was rebuilt, how the patch was made, the checks of the
patched layout, the whole sign-off run with ``--record`` (``signoff-1.3.1``)
and the release run on a clean clone.

Base
----

The RTL, testbench, constraints and flow of release 1.3 stay in the
repository, so ``make final`` rebuilds release 1.3's routed database.
``make eco-base-check`` compares the SHA-256 of the rebuilt routed DEF with
that of the release 1.3 run (``9189042...6f3304``, written in
``flow/eco_change.mk``) and fails on any difference; it was seen failing with
a changed hash. The working build of this record is a copy of the release
1.3 run's build folder, and its DEF has that hash. The release run below
rebuilt the base from nothing and compared it.

Model
-----

The reference model (``model/mfnr_model.py``) computes the output samples
and, for each case's summary, whether ``TAG_ERR`` is set at the end. It does
not model register accesses, so a clear has nothing to change in it, and the
locked cases stay as they are.

Synthesis and cones
-------------------

``make eco-synth`` patches ``rtl/`` into ``build/eco_rtl`` and synthesizes it
into ``build/eco_synth`` (72,363 cells, against 72,415 for release 1.3; the
synthesis renumbers its gates). ``scripts/eco_cones.py`` printed the fan-in
cones of the new and changed registers and of the two clock gates whose
enables change, in the new synthesis and in release 1.3's routed netlist
(``runs/excerpts/release-1.3.1-cones.txt``). The difference is small:

- the request's cone is the decode of the ``COMMIT_ERR`` clear with
  ``apb_pwdata[8]`` in place of bit 9;
- the synchronizer's and edge detector's cones are single inverters of the
  stage before;
- ``tag_err_reg``'s cone loses its own value; ``tag_err_q``'s gains the clear;
- each gate enable gains one term.

So only the difference was mapped onto spares, and the gates of release 1.3
that already form the rest of each cone keep their places and inputs: the
AND-OR gate of ``tag_err_q`` (OA331) and that of ``tag_err_reg`` (OA21), the
core side's enable (AO21 into an OR5) and the input unit's enable (OR5). No
untouched logic was remapped. Equivalence of the new RTL's synthesis against
the patched netlist is sign-off's ``equiv``.

Patch
-----

``eco/tag_err_w1c/metal.patch`` (written by hand from the cones, one comment
a function) has 120 edits. ``make eco-metal PATCH=eco/tag_err_w1c/metal.patch``
checked it against the database, made the edits, routed the touched nets
again and wrote the views into ``build/eco_metal`` in 1.5 minutes:

.. code-block:: text

   eco_metal: 120 edits on 23 cells and 36 nets
   eco_metal: 19 wired nets lose their wires
   route_retries 0
   router_violations 0
   antenna_violations 0

.. list-table::
   :header-rows: 1

   * - cluster
     - cells used
     - function
   * - ``spare00``
     - NAND2, INVx1, NOR2
     - request decode, ``write && STATUS && apb_pwdata[8]``
   * - ``spare00``
     - SDFHx1, INVx2
     - ``tag_clear_req`` on ``clknet_leaf_8_pclk``, chain 7 between
       ``shadow[81]`` and ``shadow[9]``, and its true value
   * - ``spare00``
     - 3 SDFHx1, INVx1, INVx2
     - ``u_sync_clear`` and ``tag_clear_last`` on
       ``clknet_leaf_19_clock_trunk_04018`` (the leaf of the request
       synchronizer), at the end of chain 0 behind ``u_sync_req.stage2``
   * - ``spare00``
     - NAND2, BUFx4 (SLVT)
     - low-active ``tag_clear``, driven 62 um north
   * - ``spare00``
     - XNOR2
     - the core side's gate term ``tag_err != tag_err_reg``, on both
       inputs of the AO21 that took ``tag_err && !tag_err_reg``
   * - ``spare27``
     - INVx1, NOR2
     - ``tag_err_q && !tag_clear`` on both inputs of its OA331 that took the
       register's own value
   * - ``spare27``
     - NAND2
     - ``context_due || tag_clear`` on the OR5 input of the input unit's
       gate that took ``context_due``

The hold input of ``tag_err_reg``'s OA21 moved onto ``tag_err_q``, which
its other input already took, so ``tag_err_reg`` copies the flag. The
inverter ``rebuffer1556`` that fed it lost its only load: its input is tied
to the cluster's tie-low net and its output net was deleted (the stage's new
``delete_net`` edit, which refuses a net that still has pins). Every spare
flop takes ``scan_en`` through ``net9``, the scan enable of the APB
registers and the request synchronizer.

16 spare cells are in use, 2,189 stay unused in 63 clusters, and no cell was
added, removed, resized or moved.

Checks of the patched layout
----------------------------

``make eco-checks`` (``runs/excerpts/release-1.3.1-eco-checks.txt``):

- floorplan check, 131 items: the 16 spares in use are fixed, driven and
  loaded, the others tied and open, the cut-off inverter tied low and open,
  every register within 21.7 um of a cluster; 28.7 um to a cluster with a
  free flop or inverter, since ``spare00`` has none left;
- clock tree: ``clk`` insertion 318.5 ps and skew 47.3 ps at SS over 19,336
  sinks, ``pclk`` 109.3 and 15.6 ps over 352; the four new sinks arrive at
  299.8 ps (``clk``) and 100.2 ps (``pclk``) at SS;
- chains traced from ``scan_out`` to ``scan_in``: chain 0 2,763 flops ending
  on the edge detector, chain 7 352; the shift simulation passes all eight
  with the new lengths and fails with the old ones;
- SLVT 8.21%, slices 26 of 26 (worst +25.1 ps setup, +10.1 ps hold), both
  four-state simulations pass.

``make eco-paths`` (``runs/excerpts/release-1.3.1-patch-paths.txt``): the
worst hold through any pin that the patch connects is +15.4 ps at FF (the
first synchronizer stage into the second's scan input), and the worst setup
+452.4 ps at SS (``tag_err_q`` into the core side's gate enable). The
crossing into the first stage has no hold check and a setup bound of one
``clk`` period (+767.9 ps), as the SDC gives for every crossing.

The ECO's views: ``make eco-handoff`` wrote the LEF, Liberty at SS and FF
and reference arrivals from the ECO's database; the LEF equals release 1.3's
byte for byte (``make eco-lef-check``) and the read-back passed 16 of 16 rows.

Whole sign-off run (signoff-1.3.1)
----------------------------------

``signoff run signoff/mfnr_eco.toml --record -j 8 --out build/signoff/eco131``
on the layout and testbench of commit 0b4ef3c, on an otherwise idle machine
(44 minutes). ``--release`` and ``--record`` cannot be given together, so the
release bars were left to the release run below.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed        lines 1474 of 1474, branches 600 of 600
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  frozen       6 of 6 items passed        clock_tree: frozen.except allows 4 changes
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed        90 % (27 of 30, 3 proved equivalent), control 85 %
   SIGNOFF PASS mfnr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-full8)
     - release 1.3.1 (signoff-1.3.1)
   * - setup at SS, hold at FF, shift setup at SS
     - +30.7, +6.5, +4,456.6 ps
     - +30.7, +6.5, +4,456.8 ps
   * - standard-cell area, power, total power
     - 14,212.9 um2, 38.94 mW, 92.18 mW
     - 14,212.9 um2, 38.94 mW, 92.19 mW
   * - wire length, timed endpoints
     - 691,729 um, 81,596
     - 691,901 um, 81,612
   * - clock slew at TT, IR drop
     - 39.4 ps, 1.25%
     - 39.4 ps, 1.25%
   * - tile cycles, burst
     - 796.7, 149.0 ms
     - 796.7, 149.0 ms
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 39

The 16 more timed endpoints are on the four new flops. The worst setup and
hold paths are those of release 1.3 (``runs/excerpts/signoff-1.3.1-paths.txt``);
no path through the patch is among them. The sign-off counts 39 rerouted
nets, the ECO stage 35 (19 that lost their wires and 16 new ones); the
difference of four is traced under "Rerouted nets" below. The mutant check's draw of
50 mutants holds none in the change's lines, which the own check
``make tag-clear-mutants`` covers (31 of 31 caught, 3 listed as equivalent).
``--record`` wrote the ``mfnr_eco`` rows of ``runs/signoff.csv``.

Rerouted nets
~~~~~~~~~~~~~

The difference between the sign-off's 39 rerouted nets and the stage's 35 was
traced after the release, by comparing the pins and the routed wiring of
every net in the NETS sections of the base DEF and the ECO's DEF (the files
that both runs judged, with equal hashes). 85,804 nets became 85,819: 16 were
added, one was deleted, and 22 existing nets changed their wiring. Header,
components, pins, special nets and blockages are unchanged. The frozen
check gives only the count, so the split below is measured, and the deleted
net's place in the count is inferred from the exact match.

.. list-table::
   :header-rows: 1

   * - change in the ECO's DEF
     - nets
     - in the stage's touched list
   * - new net (``eco_*``)
     - 16
     - yes
   * - existing net, pins and wiring changed
     - 19
     - yes
   * - existing net, pins unchanged, wiring changed
     - 3
     - no
   * - net deleted
     - 1
     - no

- ``net1556`` (``rebuffer1556/Y`` to ``_110991_/A2``) is deleted by the
  patch's ``delete_net`` after ``_110991_/A2`` moves to ``_033250_``. The
  stage drops a deleted net from its touched list, so it is in neither of its
  counts, while its wire is gone from the layout.
- ``apb_paddr[2]`` lost its M4 jog and V3 cut to the new wiring of ``net9``
  (scan enable, now also on the four spare flops), which took the M3 track
  36 nm away, and of ``eco_clear_last_n`` on M5. The router moved the jog by
  one track. The worst shift-mode setup from this port goes from 4,456.6 to
  4,456.8 ps.
- ``_033310_`` (``_089856_/Y`` to ``committed[15]/D`` and two gates) lost its
  M4 track to the moved jog of ``apb_paddr[2]`` and was moved by one to two
  tracks.
- ``_002745_`` (a scan link, ``shadow[31]/QN`` to ``shadow[7]/SI``) had its M3
  jog moved one track east by the new M3 wire of ``net9``.

None of the four is a clock or tie net, and no reconnection is unrecorded
except the patch's own deletion of ``net1556``.

DRC of the rerouted wires
-------------------------

Every window that holds a wire of a rerouted net, 21 of the 320, was judged
on the patched GDS by the default draw and seeds 36, 31, 8 and 9, with no
marker (runs/eco-drc-1.3.1.rst, with the map).

Release run
-----------

``make release`` on a clean clone with build/ empty (a link to an empty
folder), at commit 037bc54, in 67 minutes on an otherwise idle machine:

.. code-block:: text

   PASS eco-base-check: build/final/mfnr_final.def equals the routed DEF of release 1.3 (91890423...6f3304)
   ...
   PASS  frozen       6 of 6 items passed
   PASS  mutants      2 of 2 items passed        90 %, control 85 %
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mfnr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It rebuilt the base from synthesis to GDS, held its routed DEF to release
1.3's, synthesized the change, applied the patch (the ECO's routed DEF,
``9a500104...``, equals that of signoff-1.3.1), passed ``make eco-checks``
and ``make eco-paths``, and ended the whole sign-off at the release bars
in ``SIGNOFF PASS`` with every figure equal to signoff-1.3.1's.

Two attempts did not finish, and both are kept here:

- The first clean clone, of 3387278, stopped in ``make eco-synth``: the
  sub-make for the copy's synthesis read the rule of ``flow/eco_change.mk``
  for the same netlist, which called the sub-make again without end. It was
  stopped after its base check had passed. Commit 037bc54 leaves the netlist
  to the synthesis stage's own rule.
- In the run of 037bc54, ``make eco-handoff`` was called without ``PATCH``.
  The ECO stage's stamp, which holds the patch's name, changed, so make
  removed the signed-off views and stopped on the missing patch. Commit
  5012971 gives ``PATCH`` the current change's patch by default. The clone
  was brought to 5012971, ``make eco-metal`` wrote the views again (routed
  DEF ``9a500104...`` again, the one that the sign-off had judged, as its
  report's input list gives), and ``make eco-handoff`` passed:

.. code-block:: text

   PASS eco-lef-check: the ECO's abstract equals the base's (build/views/mfnr.lef)
   PASS every pin, the die size, the supply pins and the obstructions match
   PASS 16 rows: 0 failed, 5 explained by crpr

The release's figures against the README: every figure of the 1.3.1 column
that the sign-off measures equals the release run's (the record check
compared 15 of them with ``runs/signoff.csv`` and found them equal), and the
own checks' figures are those of the same layout.
