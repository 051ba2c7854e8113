Trial of the 1.25 GHz grade
===========================

The grade was tried at 800.0 ps from its first run: ``constraints/mfnr_func.sdc``
sets ``clk`` to 800.0 ps (commit ed071c4), and synthesis, placement, the clock
tree, routing, repair and leakage recovery all time it at SS with 5% derates,
30 ps of setup and 8 ps of hold uncertainty, with scan flops and clock gates
in. The RTL is that of release 1.3.1 folded into the source (commit 471d92a).
The flow's own timing is quoted here; sign-off figures are in the run records
of ``signoff-1.4``.

Worst placed setup
------------------

Each trial was judged at placement (SS, ideal clocks, the flow's placement
parasitics, after ``repair_design``).

.. list-table::
   :header-rows: 1

   * - netlist, timed at
     - worst setup, placed
     - worst path
   * - release 1.3, synthesized at 888.8 ps, timed at 888.8 ps
     - +30.6 ps
     - pipe A twiddle product (``cosine_stored`` to ``high_re``), 21 stages
   * - release 1.3.1 RTL, synthesized at 888.8 ps, timed at 800.0 ps
     - -8.4 ps (TNS -12.1 ps)
     - merge divider into the gain product (``side`` to ``high_re``), 16
       stages
   * - release 1.3.1 RTL, synthesized at 800.0 ps, timed at 800.0 ps
     - +22.5 ps
     - merge divider into the gain product (``quotient`` to ``high_re``), 17
       stages

The excerpts are ``runs/excerpts/grade-trial-place-synth888.txt`` and
``runs/excerpts/grade-trial-place-synth800.txt`` (``scripts/stage_paths.py``
on each stage's setup report).

The worst paths of ``signoff-1.3.1`` were carry chains of full-adder and
majority cells in the FFT butterflies (pipe B stages 1 and 3) and the
window's selects, 23 to 27 stages and about 797 ps of data path. Synthesis
builds sums and products with carry networks that follow the clock it is
given, small where there is time. At 888.8 ps it chose ripple chains for
those sums; given 800 ps it builds wider networks (``build/synth/estimate.txt``
lists the largest operators as built "for speed"), and the cell area grows
from 15,153.5 to 15,324.1 um2 at synthesis (+1.1%), 72,424 to 74,223 cells.
The butterflies and window selects leave the worst lists, and the worst placed
path moves to the merge lane, where the divider's quotient feeds the gain
product in the same cycle.

The cause of the miss was therefore the clock that synthesis was given, not
the structure of the RTL, and it was fixed there. No RTL change was made: the
placed margin of +22.5 ps is what release 1.3 kept after its clock tree and
global route (+20.6 and +18.8 ps from +30.6 ps placed), and routing and repair
recover the rest, as the stage table below shows. The RTL changes that the
reading of the grade held in reserve (review rows R-31 and R-32) are not
needed at these figures.

The floorplan stage now keeps release 1.3's outline while the netlist
starts within 53% +- 2 in it. The netlist of 800 ps derives a core of
189.216 x 157.68 um and starts at 54.12% in the planned 186.624 x 155.52 um.
The stage was seen to stop on a bad input: with the target set to 50%
(``make floorplan FLOORPLAN_DIR=build/fp_bad UTILIZATION_TARGET=50``) it
ends with "start utilization 54.12% is outside 50% +- 2 in the planned
core".

Stages against release 1.3
--------------------------

Release 1.3 from its release run's build (the base of release 1.3.1, 888.8 ps);
release 1.4 from the build of commit ed071c4 (800.0 ps). Setup at SS, hold at
FF, in the flow's timing.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3 at 888.8 ps
     - release 1.4 at 800.0 ps
   * - placement: setup (ideal clocks)
     - +30.6 ps
     - +22.5 ps
   * - clock tree: setup, hold, SLVT share
     - +20.6 ps, +10.0 ps, 10.9%
     - +24.1 ps, +10.0 ps, 18.2%
   * - global route, before repair: setup, hold
     - +18.8 ps, -4.6 ps
     - +13.3 ps, -8.0 ps
   * - global route, after repair: setup, hold, gcell edges over the
       adjusted capacity (all with free tracks), overflow
     - +25.5 ps, +10.0 ps, 40, 0
     - +20.7 ps, +10.2 ps, 67, 0
   * - detailed route: setup, hold, violations, wire length
     - +30.3 ps, +6.3 ps, 0, 691,729 um
     - +29.8 ps, +9.0 ps, 0, 687,765 um
   * - after leakage recovery: setup, hold, SLVT share
     - +25.1 ps, +6.3 ps, 8.3%
     - +25.1 ps, +9.2 ps, 13.1%
   * - congestion map of the clock tree stage: mean usage, gcells over 80%
       and 90%, over 100%
     - 62.4%, 12,558, 1,703, 0
     - 62.3%, 10,434, 1,384, 0

The whole flow from synthesis to the final views took 8.6 minutes at six
threads. The congestion maps are ``doc/congestion_1.3.png`` and
``doc/congestion_1.4.png`` (``make congestion-map``).

What was not tried
------------------

No RTL change, Vt setting or sizing setting of the flow was changed for the
grade, so none is compared here. Synthesis with SLVT allowed was not tried,
since repair's own use of SLVT (13.1% after recovery, against a cap of 32%)
met the clock.
