Metal-only ECO rehearsal
========================

The metal-only ECO stage is qualified on each release's layout with a patch
that leaves the function unchanged. It is a rehearsal, not a release, and
nothing of it is handed off. The stage itself is described in the
specification (metal-only ECO).

Release 1.4
-----------

Release 1.4 has new base layers, built for 800.0 ps, so the stage was
qualified again on the layout of signoff-1.4:

- ``make eco-metal`` with ``eco/rehearsal.patch`` on the build of
  signoff-1.4, at two threads beside the whole sign-off run signoff-1.4
  (about 2.5 minutes: the patch, the incremental routes and the final
  stage's views).
- ``signoff run signoff/mfnr_eco.toml --only`` with every check but
  ``mutants`` and ``record``, ``-j 6``, with ``[frozen]`` holding
  ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` to
  the release's routed DEF (47.1 minutes, beside the clean clone's
  flow and three DRC draws). The mutant check judges the RTL and testbench
  alone, which the patch does not change, and signoff-1.4 and
  signoff-1.4-1125 passed it on the same RTL; it was left out so that the DRC
  draws could run beside this run. The configuration now takes the grade's
  limits, so the rehearsal is judged at 800.0 ps.

Patch of release 1.4
~~~~~~~~~~~~~~~~~~~~

The same two places as before: pipe B's lane 1 reorder control and the
output stream control. Synthesis at 800 ps renumbered every gate and
changed the shape of several, so ``scripts/eco_gate_map.py`` was run from
release 1.3's netlist to release 1.4's (both the synthesized and the final
netlists gave the same map). 10 gates mapped uniquely. The other five were
taken from the near misses that the script names, by reading the logic:

- ``_080268_`` (OR2 of ``count[0]`` and ``count[1]``), the same inputs and
  load as release 1.3's ``_084570_``, with one new load;
- ``_080313_``, an OR2 that is the complement of release 1.3's NOR2
  ``_084612_``, since synthesis moved the inversion into the next gates;
- ``_080314_`` and ``_080318_``, NOR2 gates of the same function as release
  1.3's AND2 ``_084613_`` and ``_084617_``, on the same clock gates;
- ``_080014_``, an AND2 and inverter that synthesis made of release 1.3's
  NAND2 ``_088093_`` (release 1.2's form).

The pipe B group needs five NOR2 for its count decode and a cluster holds
four, so the decode takes ``spare14`` and one NOR2 of ``spare13``, and the
slot map gates, 40 um away, take ``spare31``, their nearest cluster. The
output stream gates take ``spare35``.

Two gates of the output stream group were left out:
``_109256_`` and ``_109258_``, the AND2 gates of the next state of
``u_axis_out.count[0]`` and ``count[1]``. In a first trial with all 15 gates
the worst setup through the patch was -25.8 ps, and -6.7 ps with the nearest
NAND2 and the SLVT inverters: the path starts at ``m_axis_tready`` with its
400 ps budget and kept 71.4 ps before the patch, and the full adder that
drives the gate then drives a 10 um wire to the cluster (109 ps of slew,
112 ps of delay). ``spare26`` is as far. A metal-only change of that beat
count needs a stronger spare or a closer cluster, which is listed as open.

``scripts/eco_patch.py`` wrote 102 edits on 30 cells and 54 nets with 17
spare cells of four clusters.

.. code-block:: text

   eco_metal: 102 edits on 30 cells and 54 nets
   eco_metal: 50 wired nets lose their wires
   router_violations 0
   antenna_violations 0

Every net that the patch touches keeps at least 78.0 ps of setup and
21.1 ps of hold in the flow's extraction
(``runs/excerpts/eco-rehearsal-1.4-nets.txt``), and ``make eco-paths`` gives
+111.7 ps of setup and +37.7 ps of hold at worst through the patch's input
pins. The design's worst slack is unchanged in the flow's extraction (+25.1
ps setup at SS, +9.2 ps hold at FF). Wire length went from 687,766 to
688,161 um.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The run ended in ``SIGNOFF PARTIAL`` with 28 checks passed and none failed,
``mutants`` and ``record`` not run (verdict lines in
``runs/excerpts/eco-rehearsal-1.4.txt``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  slack        36 of 36 items passed, 705 s
   PASS  rtl          7 of 7 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2672 s
   PASS  gatesim      24 of 24 items passed, 2804 s
   SIGNOFF PARTIAL mfnr_eco (not signed off): 28 passed; not applicable: antenna, rebuilt, levels, faults; not run: mutants, record

The frozen check found no change to the base layers, pins, pin order,
outline or clock tree against the release's routed DEF: 0 cells added,
removed, resized or moved, and 54 nets rerouted by its count (the stage
destroyed the wires of 50). Equivalence with the synthesized netlist and the
RTL check passed on the patched netlist, so the patch leaves the function
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release (signoff-1.4)
     - rehearsal
   * - setup slack at SS, hold slack at FF (800.0 ps)
     - +27.5 ps, +9.3 ps
     - +27.5 ps, +9.3 ps
   * - power on the workload
     - 101.98 mW
     - 101.99 mW
   * - wire length
     - 687,766 um
     - 688,160 um
   * - DRC, default draw
     - no marker
     - no marker

Because the run was partial, no ``mfnr_eco`` row of ``runs/signoff.csv`` was
written for this layout; the rows there are still those of release 1.3.1's
ECO.


Release 1.3
-----------

The clusters of release 1.3 are new, so the stage was qualified again on the
layout of ``signoff-full8`` (the same routed DEF as the release run of
1c32650):

- ``make eco-metal PATCH=eco/rehearsal.patch`` on the build of
  signoff-full8 (2.5 minutes beside other jobs: the patch, the incremental
  routes and the final stage's views).
- ``signoff run signoff/mfnr_eco.toml -j 8 --record --out
  build/signoff/eco-rehearsal``, every check, with ``[frozen]`` holding
  ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` to
  the release's routed DEF (46.0 minutes, beside DRC draws on six other cores, which were stopped during its mutant check). ``--record`` was given
  from the start, since ``runs/signoff.csv`` held the ``mfnr_eco`` rows of
  release 1.2's layout.

Patch of release 1.3
~~~~~~~~~~~~~~~~~~~~

The same 15 gates of real control logic, in the same two places: pipe B's
lane 1 reorder control (cluster ``spare14``) and the output stream control
(cluster ``spare35``), each cluster the nearest to its group. Synthesis
renumbered every generated gate after the RTL change of release 1.3, so the
gates were found again in the new netlist by their structure
(``scripts/eco_gate_map.py``, review row R-19). 13 mapped uniquely. The
other two were taken by hand from the near misses that the script names:

- ``_084854_`` (OR2 of the reorder count) is ``_084570_``, an OR2 of the same
  inputs whose loads lost ``u_reorder.count[1]``'s next state;
- ``_085772_`` (AND2 of the output beat count) and its inverter were merged by
  synthesis into the NAND2 ``_088093_``, which a spare NAND2 now takes alone.

``scripts/eco_patch.py`` wrote 122 edits on 36 cells and 56 nets with 21
spare cells (126, 37, 57 and 22 in release 1.2). The pipe B group is more
spread in release 1.3: the count decode sits 7 to 9 um from ``spare14`` and
the slot map gates about 39 um from it, since both groups are kept to one
cluster each as in release 1.2.

.. code-block:: text

   eco_metal: 122 edits on 36 cells and 56 nets
   eco_metal: 50 wired nets lose their wires
   router_violations 0

Worst setup slack at SS through the output net of each replaced gate, in the
flow's extraction, before and after the patch (ps). The full table of the
touched nets, with hold, is in ``runs/excerpts/eco-rehearsal-1.3-nets.txt``.

.. list-table::
   :header-rows: 1

   * - place
     - gate, spares
     - before
     - after
   * - pipe B
     - ``_084570_`` OR2, ``spare14_nor2_0`` + ``spare14_inv2_0``
     - 267.8
     - 209.2
   * - pipe B
     - ``_084575_`` OR2, ``spare14_nor2_1`` + ``spare14_inv2_1``
     - 323.5
     - 272.8
   * - pipe B
     - ``_084612_`` NOR2, ``spare14_nor2_2``
     - 270.1
     - 199.5
   * - pipe B
     - ``_084613_`` AND2, ``spare14_nand2_0`` + ``spare14_inv1_0``
     - 275.4
     - 199.5
   * - pipe B
     - ``_084617_`` AND2, ``spare14_nand2_1`` + ``spare14_inv1_1``
     - 252.1
     - 179.8
   * - pipe B
     - ``_107490_`` NAND2, ``spare14_nand2_2``
     - 415.1
     - 318.7
   * - pipe B
     - ``_107491_`` NAND2, ``spare14_nand2_3``
     - 415.6
     - 338.8
   * - pipe B
     - ``_107489_`` NOR2, ``spare14_nor2_3``
     - 506.2
     - 421.0
   * - output stream
     - ``_088093_`` NAND2, ``spare35_nand2_0``
     - 598.7
     - 572.3
   * - output stream
     - ``_100050_`` NOR2, ``spare35_nor2_0``
     - 572.0
     - 517.0
   * - output stream
     - ``_110411_`` AND2, ``spare35_nand2_1`` + ``spare35_inv1_1``
     - 185.1
     - 122.0
   * - output stream
     - ``_110412_`` AND2, ``spare35_nand2_2`` + ``spare35_inv2_0``
     - 159.4
     - 85.0
   * - output stream
     - ``_100713_`` OAI22, ``spare35_oai22_0``
     - 512.2
     - 493.1
   * - output stream
     - ``_100058_`` OAI22, ``spare35_oai22_1``
     - 551.3
     - 539.9
   * - output stream
     - ``_100051_`` NOR2, ``spare35_nor2_1``
     - 353.4
     - 294.8

The losses are 11 to 96 ps. The largest, 70 to 96 ps, are on the slot map
gates, 39 um from their cluster, and on the count decode and beat count
gates that became a gate and an inverter. Every touched
path keeps at least 85 ps of setup and 24.6 ps of hold. The design's worst
slack is unchanged in the flow's extraction (+25.1 ps setup at SS, +6.3 ps
hold at FF).

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The whole run ended in ``SIGNOFF PASS`` with 29 checks (verdict lines in
``runs/excerpts/eco-rehearsal-3.txt``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 604 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  slack        36 of 36 items passed, 848 s
   PASS  rtl          7 of 7 items passed, 1858 s
   PASS  drc          3 of 3 items passed, 2600 s
   PASS  gatesim      24 of 24 items passed, 2700 s
   PASS  mutants      2 of 2 items passed, 2733 s
   SIGNOFF PASS mfnr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the base layers, pins, pin order,
outline or clock tree against the release's routed DEF: 0 cells added,
removed, resized or moved, and 56 nets rerouted by its count (the stage
destroyed the wires of 50, and the router touched six neighbours).
Equivalence with the synthesized netlist and the RTL check passed on the
patched netlist, so the patch leaves the function unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release (signoff-full8)
     - rehearsal
   * - setup slack at SS, hold slack at FF
     - +30.7 ps, +6.5 ps
     - +30.7 ps, +6.5 ps
   * - power on the workload
     - 92.185 mW
     - 92.189 mW
   * - wire length, vias
     - 691,729 um, 944,427
     - 692,348 um, 944,686
   * - IR drop, clock skew at SS
     - 1.25%, 34.4 ps
     - 1.25%, 34.4 ps
   * - DRC, default draw
     - no marker
     - no marker
   * - mutants, all and control
     - 83.3%, 85% (86.7% in the release run)
     - 90%, 85%

The worst paths of the design are not among the touched ones, so setup and
hold equal the release's. ``--record`` wrote the ``mfnr_eco`` rows of
``runs/signoff.csv`` for this layout.

Release 1.2
-----------

The metal-only ECO stage was qualified once on the layout of release 1.2
(signoff-full7, the same routed DEF as the release run), with a patch that
leaves the function unchanged. It is a rehearsal, not a release, and nothing
of it is handed off.

- ``make eco-metal PATCH=eco/rehearsal.patch`` on the build of signoff-full7
  (4.4 minutes beside other jobs: the patch, the incremental routes and the
  final stage's views).
- ``signoff run signoff/mfnr_eco.toml -j 8 --out build/signoff/eco-rehearsal``,
  every check, with ``[frozen]`` holding ``base_layers``, ``pins``,
  ``pin_order``, ``outline`` and ``clock_tree`` to the release's routed DEF
  (40.5 minutes), and once more with ``--record``.

Patch
~~~~~

The patch of release 1.2 (``eco/rehearsal.patch`` at commit 27afe37) was
generated by ``scripts/eco_patch.py`` from ``eco/rehearsal.gates``. It
re-implements 15 gates of real control logic
with 22 spare cells of two clusters, in two places of the die:

- cluster ``spare22``, among pipe B's slices (lane 1 reorder buffer): the
  count decode and clock-gate enables of the slot ring, and the next state
  of slot map entry 6 (eight gates);
- cluster ``spare26``, beside the output stream: the beat count, pointers and
  clock-gate enables, the last and user flags of the next beat, and the
  overlap-add's output-done flag into the beat count (seven gates).

Each original gate gives up its output net and stays in place with its
inputs. A spare of the same function takes over its inputs and drives the
net, and an AND2 or OR2 becomes a spare NAND2 or NOR2 with a spare inverter
behind it. The generator checks every replacement against the Liberty
functions of both cells. The patch holds 126 edits on 37 cells and 57 nets.

.. code-block:: text

   eco_metal: 126 edits on 37 cells and 57 nets
   eco_metal: 50 wired nets lose their wires
   edits 126
   nets_rerouted 50
   route_retries 0
   router_violations 0
   antenna_violations 0

Touched paths
~~~~~~~~~~~~~

Worst setup slack at SS through the output net of each replaced gate, in the
flow's extraction, before and after the patch (ps). The full table of the
touched nets, with hold, is in ``runs/excerpts/eco-rehearsal-nets.txt``.

.. list-table::
   :header-rows: 1

   * - place
     - gate, spares
     - before
     - after
   * - pipe B
     - ``_084854_`` OR2, ``spare22_nor2_0`` + ``spare22_inv2_0``
     - 264.4
     - 226.2
   * - pipe B
     - ``_084859_`` OR2, ``spare22_nor2_1`` + ``spare22_inv2_1``
     - 285.9
     - 242.2
   * - pipe B
     - ``_108475_`` NOR2, ``spare22_nor2_2``
     - 239.5
     - 175.9
   * - pipe B
     - ``_108476_`` AND2, ``spare22_nand2_0`` + ``spare22_inv1_0``
     - 239.5
     - 175.9
   * - pipe B
     - ``_108478_`` AND2, ``spare22_nand2_1`` + ``spare22_inv1_1``
     - 240.4
     - 172.6
   * - pipe B
     - ``_116427_`` NAND2, ``spare22_nand2_2``
     - 418.5
     - 401.3
   * - pipe B
     - ``_118499_`` NAND2, ``spare22_nand2_3``
     - 419.4
     - 407.9
   * - pipe B
     - ``_118498_`` NOR2, ``spare22_nor2_3``
     - 434.4
     - 426.8
   * - output stream
     - ``_085772_`` AND2, ``spare26_nand2_0`` + ``spare26_inv1_0``
     - 538.8
     - 455.8
   * - output stream
     - ``_085778_`` NOR2, ``spare26_nor2_0``
     - 546.8
     - 524.6
   * - output stream
     - ``_116975_`` AND2, ``spare26_nand2_1`` + ``spare26_inv1_1``
     - 196.4
     - 137.6
   * - output stream
     - ``_116976_`` AND2, ``spare26_nand2_2`` + ``spare26_inv2_0``
     - 173.0
     - 114.2
   * - output stream
     - ``_098547_`` OAI22, ``spare26_oai22_0``
     - 512.2
     - 478.8
   * - output stream
     - ``_085643_`` OAI22, ``spare26_oai22_1``
     - 552.6
     - 525.3
   * - output stream
     - ``_085838_`` NOR2, ``spare26_nor2_1``
     - 381.2
     - 342.1

The largest losses, 40 to 68 ps, are on the gates that became a gate and an
inverter, and on the nets that feed them. Every touched path keeps more than
100 ps. Hold at every touched net is equal or better but at one
(``_028235_``, 165.8 to 161.6 ps). The design's worst slack is unchanged in the
flow's extraction (+25.1 ps setup at SS, +9.3 ps hold at FF).

Sign-off
~~~~~~~~

The first whole run passed 29 checks, every one that judges the design, and
failed the record check alone, because ``runs/signoff.csv`` held no row for
the configuration ``mfnr_eco`` (verdict lines in
``runs/excerpts/eco-rehearsal-1.txt``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 560 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  slack        36 of 36 items passed, 963 s
   PASS  rtl          7 of 7 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 2335 s
   PASS  mutants      2 of 2 items passed, 2405 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mfnr_eco: run once with --record, and commit it
   SIGNOFF FAIL mfnr_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to the base layers, pins, pin order,
outline or clock tree: 0 cells added, removed, resized or moved, and 58 nets
rerouted by its count (the stage destroyed the wires of 50; the router also
touched neighbours). Equivalence with the synthesized netlist and the RTL
check passed on the patched netlist, which proves the patch leaves the
function unchanged. Setup slack at SS is +25.5 ps on the same worst path as the release (+23.6 ps there); the router rewired neighbours of the touched nets, which is the likely cause. Hold
at FF +8.7 ps, power 92.37 mW, IR drop 1.84%, LVS every item, DRC no marker
in the default draw, mutants 90%.

The second whole run, with ``--record`` (43.7 minutes), wrote the
``mfnr_eco`` rows of ``runs/signoff.csv`` and passed every check
(``runs/excerpts/eco-rehearsal-2.txt``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  frozen       5 of 5 items passed, 455 s
   PASS  rtl          7 of 7 items passed, 1528 s
   PASS  mutants      2 of 2 items passed, 2313 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mfnr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of the first run (frozen: 0 cells added, removed,
resized or moved, 58 nets rerouted; mutants 90%).

Checks of the stage itself
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage refuses a patch before it changes anything, and each of these was
seen to stop it once on a bad patch: an unknown edit, a wrong number of
names, a missing instance, pin or net, a supply pin or net, a pin already
open, a pin still connected, a net that already exists, an empty patch, two
drivers on a net, a net left without pins and an open spare input. After
routing it fails on a touched net without wires, on router or antenna
violations and on any cell added, removed, resized, moved or flipped; the
last was seen to fail on a scratch copy of the script that swapped a
filler's master. Its retry on the router's DRT-1231 stop never ran, since
the router did not stop, and no patch was found that left router
violations, so that exit was not seen to fail.
