Power by unit, release 1.0
==========================

We measured the power of each unit, of the clock network and of the macros on
the sign-off's workload, so that release 1.1 can be judged row by row against
1.0. The layout is that of the release-1.0 run of commit 577e788 (SIGNOFF PASS
at the release bars), whose whole sign-off folder is kept outside the
repository. The run was:

.. code-block:: text

   make unit-power UNIT_POWER_RUN=/var/cache/mfnr-release/signoff/mfnr UNIT_POWER_RELEASE=1.0

It read the routed database, the typical parasitics, the port loads and the
per-pin activity of that run's workload, the typical Liberty files of all
three Vt flavours (the same 15 files that the sign-off's power step reads) and
the run's three macro Liberty files. It took 710 s at two threads and 3.6 GB,
of which the timer took 678 s. It wrote ``runs/unit-power-1.0.tsv`` and
``doc/unit_power.rst``.

Method
------

The timer gives every leaf instance its internal, switching and leakage power.
Registers, clock gates and macros keep the names of their units, and every
other cell goes with the unit of the nearest register, macro, clock gate or
output port that it feeds, by the same tables and rule as the area breakdown
(``scripts/unit_breakdown.py``, imported). Cells that feed none of these take
the unit of the nearest register or input port that feeds them, and a cell
that neither feeds nor is fed by a unit would get a row of its own. The clock
tree is traced back from every clock pin through buffers, inverters and clock
gates to ``clk`` and ``pclk``.

The clock-pin share of a flop is found by evaluating the flop a second time
with the toggle rate of D, SI, SE and QN set to zero and their duties kept as
the workload gives them. The internal power that remains is drawn by the clock
pin alone, weighted by the Liberty ``when`` states of the clock pin's power
tables. It moves from the flop's unit to the row "flip-flop clock pins". The
second evaluation left the switching power of every flop at zero and its
leakage unchanged, and no other cell moved, which the scripts check.

The sign-off adds a fixed power to every macro instance beyond its Liberty
figures (``power.macro_mw`` of the limits: 1.2 mW for each ``fakeram7_128x64``
and ``fakeregfile_128x64``, 2.0 mW for each ``fakeram_256x64``). The script
reads the same entries and shows them in the column "added".

Totals
------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (mW)
     - unit power (mW)
   * - power_mw
     - 103.163
     - 103.163 (design total)
   * - macro_power_mw
     - 53.290
     - 53.290 (macros)
   * - internal_power_mw
     - 71.334
     - 71.334
   * - switching_power_mw
     - 18.053
     - 18.053
   * - leakage_power_mw
     - 1.376
     - 1.376
   * - clock_power_mw
     - 8.898
     - 8.898 (clock tree and clock gates)
   * - sequential_power_mw
     - 26.691
     - 26.691 (flip-flop clock pins 19.863, flops in the units 6.828)
   * - combinational_power_mw
     - 14.284
     - 14.284 (other cells in the units)

Every figure agrees to the last digit shown. The traced clock tree and clock
gates are the same 612 cells that the sign-off's clock grouping lists.

Table
-----

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - added (mW)
     - total (mW)
   * - input stream
     - 1,603
     - 0.084
     - 0.077
     - 0.003
     -
     - 0.164
   * - window
     - 10,151
     - 0.692
     - 0.942
     - 0.013
     -
     - 1.647
   * - FFT pipe A
     - 16,822
     - 1.957
     - 2.504
     - 0.040
     -
     - 4.501
   * - pipe A block tags
     - 252
     - 0.004
     - 0.011
     - 0.000
     -
     - 0.015
   * - split (pipe A forward output)
     - 1,520
     - 0.158
     - 0.263
     - 0.002
     -
     - 0.423
   * - transpose control
     - 6,775
     - 0.461
     - 0.627
     - 0.009
     -
     - 1.096
   * - FFT pipe B
     - 17,044
     - 2.488
     - 3.110
     - 0.041
     -
     - 5.639
   * - pipe B block tags
     - 318
     - 0.003
     - 0.005
     - 0.001
     -
     - 0.008
   * - merge
     - 15,014
     - 2.443
     - 2.853
     - 0.035
     -
     - 5.331
   * - accumulators
     - 8,742
     - 0.867
     - 1.134
     - 0.013
     -
     - 2.014
   * - sequencer
     - 706
     - 0.019
     - 0.011
     - 0.001
     -
     - 0.030
   * - row pack (pipe B inverse output)
     - 1,104
     - 0.025
     - 0.036
     - 0.002
     -
     - 0.063
   * - overlap-add
     - 14,312
     - 0.056
     - 0.080
     - 0.023
     -
     - 0.159
   * - output stream
     - 4,433
     - 0.005
     - 0.006
     - 0.006
     -
     - 0.017
   * - APB registers and crossing
     - 1,797
     - 0.000
     - 0.000
     - 0.003
     -
     - 0.003
   * - reset synchronizers
     - 10
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - scan outputs
     - 19
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - cells that reach no unit
     - 0
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - **standard cells in the units**
     - 100,622
     - 9.261
     - 11.659
     - 0.192
     -
     - 21.112
   * - clock tree buffers and inverters
     - 596
     - 2.794
     - 6.017
     - 0.023
     -
     - 8.834
   * - clock gates (ICG)
     - 16
     - 0.027
     - 0.037
     - 0.000
     -
     - 0.064
   * - flip-flop clock pins
     - (20,964 flops)
     - 19.863
     - 0.000
     - 0.000
     -
     - 19.863
   * - **clock network**
     - 612
     - 22.683
     - 6.054
     - 0.024
     -
     - 28.760
   * - u_acc0.u_macro (fakeregfile_128x64)
     - 1
     - 6.059
     - 0.039
     - 0.129
     - 1.200
     - 7.427
   * - u_acc1.u_macro (fakeregfile_128x64)
     - 1
     - 6.059
     - 0.031
     - 0.129
     - 1.200
     - 7.419
   * - u_acc2.u_macro (fakeregfile_128x64)
     - 1
     - 6.059
     - 0.043
     - 0.129
     - 1.200
     - 7.430
   * - u_acc3.u_macro (fakeregfile_128x64)
     - 1
     - 6.059
     - 0.029
     - 0.129
     - 1.200
     - 7.417
   * - u_ola0.u_macro (fakeram_256x64)
     - 1
     - 3.030
     - 0.002
     - 0.129
     - 2.000
     - 5.161
   * - u_ola1.u_macro (fakeram_256x64)
     - 1
     - 3.030
     - 0.006
     - 0.129
     - 2.000
     - 5.165
   * - u_ref.u_macro (fakeram7_128x64)
     - 1
     - 3.032
     - 0.030
     - 0.129
     - 1.200
     - 4.391
   * - u_tr0.u_macro (fakeram7_128x64)
     - 1
     - 3.032
     - 0.107
     - 0.129
     - 1.200
     - 4.468
   * - u_tr1.u_macro (fakeram7_128x64)
     - 1
     - 3.032
     - 0.052
     - 0.129
     - 1.200
     - 4.413
   * - **macros**
     - 9
     - 39.390
     - 0.340
     - 1.160
     - 12.400
     - 53.290
   * - fill and tap cells
     - 435,102
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
   * - **design total**
     - 536,345
     - 71.334
     - 18.053
     - 1.376
     - 12.400
     - 103.163

The flip-flop clock pins row by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock pins (mW)
     - per flop (uW)
   * - input stream
     - 352
     - 0.467
     - 1.33
   * - window
     - 1,974
     - 2.485
     - 1.26
   * - FFT pipe A
     - 3,182
     - 3.920
     - 1.23
   * - pipe A block tags
     - 68
     - 0.077
     - 1.14
   * - split (pipe A forward output)
     - 210
     - 0.182
     - 0.86
   * - transpose control
     - 1,709
     - 2.174
     - 1.27
   * - FFT pipe B
     - 3,182
     - 4.031
     - 1.27
   * - pipe B block tags
     - 83
     - 0.100
     - 1.21
   * - merge
     - 2,772
     - 3.003
     - 1.08
   * - accumulators
     - 1,671
     - 2.055
     - 1.23
   * - sequencer
     - 198
     - 0.265
     - 1.34
   * - row pack (pipe B inverse output)
     - 268
     - 0.315
     - 1.18
   * - overlap-add
     - 3,612
     - 0.697
     - 0.19
   * - output stream
     - 1,172
     - 0.043
     - 0.04
   * - APB registers and crossing
     - 507
     - 0.047
     - 0.09
   * - reset synchronizers
     - 4
     - 0.003
     - 0.77

Findings
--------

- The clock network draws 28.8 mW, 58% of the 49.9 mW of the standard cells,
  and the flops' clock pins alone 19.9 mW. A flop behind an open clock gate
  draws 0.8 to 1.3 uW through its clock pin. The flops of overlap-add
  (0.19 uW), the output stream (0.04 uW) and the APB registers (0.09 uW) sit
  behind clock gates that pass 14%, 2.7% and 0.2% of the clock edges.
- The units' own logic and the flops' data transitions come to 21.1 mW. FFT
  pipe B (5.6 mW), merge (5.3 mW) and FFT pipe A (4.5 mW) lead.
- 13 inverters have an output with no load, 12 of them left by repair
  (``rebuffer*``) and one from synthesis (``_113924_``). They are counted with
  the unit that feeds them.

Bad inputs
----------

The same target was run on two copies of the run folder with one input
spoiled, and failed both times with exit status 2 from make, leaving
``runs/unit-power-1.0.tsv`` and ``doc/unit_power.rst`` untouched.

With the report's ``power_mw`` set to 95.0 mW (``UNIT_POWER_RELEASE=1.0``, so
that the timer's tables were reused):

.. code-block:: text

   unit_power: inputs unchanged, tables taken from /var/cache/mfnr-build/unit_power/1.0
   unit_power: FAIL: the design total 103.163 mW differs from the sign-off's power_mw 95.000 mW by +8.59%, more than 1%

With the activity file cut by its last 20,000 pin settings and its closing
loop kept, so that it still runs (522 s to the failure):

.. code-block:: text

   FAIL 20000 connected pins have no activity from /var/cache/unitpower-h1/bad-activity/activity/activity.tcl, such as u_split1.count[0]$_SDFFE_PP0P_/SE
   unit_power: FAIL: the power run ended with status 1 after 522 s, see /var/cache/mfnr-build/unit_power/bad-activity/unit_power.log

A run folder without its database failed at once with
``unit_power: FAIL: missing .../layout/final.odb``.

Not checked
-----------

The figures are those of the typical corner alone, as the sign-off's. The
workload's activity comes from a simulation without cell delays, so glitch
power is left out. The clock-pin share rests on the clock pins' power tables
in the kit's Liberty files and was not compared with a circuit simulation.
