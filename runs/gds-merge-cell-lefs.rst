GDS merge with the cells' LEFs
==============================

A whole sign-off run on the second-pass layout failed drc and lvs before any
rule counted:

.. code-block:: text

   gds/cells  523810 cells differ between the GDS and the database:
              FILLER_101_1025 (FILLER_ASAP7_75t_L) is not at its place in the GDS, ...

The deck then found over 250,000 markers in rules that stock blocks never
break (``LIG.LISD.S.9A``, ``M1.A.1``, ``ACTIVE.S.2A`` and others), all from
cells laid over one another.

Cause
-----

The final stage streams the DEF through a copy of the kit's KLayout technology
file, which named the technology LEF alone. The reader then made each cell a
placeholder with no size and flipped the cells of every mirrored row (``FS``)
about a wrong origin. We compared 2,000 DEF components, drawn at random,
against the lower-left corners of their instances in the GDS:

.. list-table::
   :header-rows: 1

   * - technology file lists
     - components not at their place
   * - the technology LEF
     - 971 of 2,000, every one in an ``FS`` row
   * - the technology, cell and SRAM LEFs
     - 0 of 2,000

Fix and result
--------------

The copy of the technology file now lists every LEF that the database was
built from. On the current layout the drc and lvs groups then gave:

.. code-block:: text

   pass gds/wires 0 wires, vias or pins of the database are missing from the GDS
   pass gds/cells 0 cells differ between the GDS and the database
   fail rule/M6.W.2 260 of 'Max. vertical width of M6 : 640nm' at (13.45, 117.56) ...
   fail rule/V7.M7.EN.1 56 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

lvs passed every item it judges. The two rules left lie on the M5 strap
columns (x = 13.26 um, 18.66 um and every 5.4 um on), where the supply stacks
run from M5 up to M8, and belong to the power grid, not to routing. The deck
ran on 76 of the die's 378 windows.
