r22: flip-flops and clock gates in RVT, hold repair with setup margin
=====================================================================

r21's flow with ``::sequential_vt R`` (flip-flops, latches and clock gates
held to RVT in every repair) and ``::hold_options {-setup_margin 15}``, 6
threads. Run on the build machine that was replaced; the figures are those
copied from its logs at the time.

Worst paths after the last repair (SS, func)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - r21
     - r22
   * - ``col_valid`` to the enable of ``u_col_in.u_cg_a`` (RVT clock gate)
     - met
     - -31.5 ps
   * - ``u_lz.u_extend`` step_at to length
     - met
     - -10.8 ps
   * - head bank 2 read to the clock-gate enable of chain bank 2
     - met
     - -9.7 ps
   * - worst of all
     - -1.2 ps
     - -31.5 ps

Decided
-------

The column stream's valid input reaches the enables of the column input
gates, which stand near the root of the tree, and has 250 ps after
uncertainty; an RVT clock gate's setup and the three cells before it do not
fit. Clock gates may take LVT, never SLVT (r23). Flip-flops stay RVT.
