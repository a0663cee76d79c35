First synthesis and the correlator width
========================================

The whole RTL was synthesized by ``make synth`` (Yosys with ``read_slang``, ABC with the
speed script at 888.9 ps, flip-flops SLVT, logic LVT and RVT) at commit ``6588984``, first
with the flat ABC run of the first flow and ``CORR_WIDTH`` 4, then with ABC per unit at each
width. The ``-G CORR_WIDTH`` runs used a scratch copy of ``flow/synth.tcl`` with the
parameter on ``read_slang``.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - ``CORR_WIDTH``
     - Standard cells
     - Cell area (um2)
   * - flat ABC
     - 4
     - 49,301
     - 6,304
   * - ABC per unit
     - 2
     - 43,615
     -
   * - ABC per unit
     - 3
     - 49,540
     -
   * - ABC per unit
     - 4
     - 52,294
     - 6,412

The twenty macros come on top in every row. ``CORR_WIDTH`` stays at 4, whose count lies
294 cells from the planned 52,000; width 3 lies 2,460 below it. The design is within 1% of
its planned size, so no padding and no cut was considered.

Tool lines (``build/flow/synth_stat.rpt``, per-unit ABC, width 4)::

    52314 1.8E+04 cells
     5953 1.74E+03   DFFHQNx1_ASAP7_75t_SL
       90   24.932   ICGx2_ASAP7_75t_SL
