r09: merged timing mode, narrow M9 straps and the whole sign-off
=================================================================

RTL 627abd1 (unit gates closed while a unit waits), flow of 22e0fe0 before the
outline was fixed: core 224.262 x 151.200 um, die 228.582 x 155.520 um.

The run before
--------------

The first whole sign-off of the routed layout (RTL a6b394d, the flow of r08
with the ECO stage) ended ``SIGNOFF FAIL`` with 27 checks passed. Its build
folder was lost with the machine, so only these figures from its summary are
left:

* slack: setup in the MBIST mode at SS missed by 164 ps on 67 endpoints, on
  paths such as ``u_lz.u_extend.issue_at`` to the address of ``u_copy0``; hold
  in the shift mode missed by 0.1 ps at TT and 18 ps at FF on head-bank write
  addresses.
* drc: M9.W.5 (at most 2 um of M9 width) at four places, the four 16 um M9
  straps under the bump columns.
* record: the run was made without ``--record``.

Causes and changes
------------------

* The layout optimized with the functional mode's case analysis, which holds
  the MBIST run register at 0. The paths through the MBIST side of each memory
  wrapper were then never repaired, for setup or for hold, and the MBIST and
  shift modes, which leave or set that register otherwise, found them short.
  Synthesis and layout now read a merged mode (``constraints/merged``) that
  leaves the register free, so both modes' paths are repaired together.
* Each bump column now has M9 straps of 1.9 um in place of one of 16 um. Five
  were asked for on a 3 um pitch; the grid generator built every other one
  without a message, so three stand under each pad (the centre and 6 um either
  side), and the flow asks for exactly those from r10 on. The sign-off power
  sources come from the DEF through ``scripts/power_sources.py`` from r11 on;
  r09 still had the points of r06 (x = 25 + 50 i, the pad's centre and 6 um
  above and below), which lie on the edge of the strap 0.95 um west of it.

Result
------

``signoff run`` with ``-D layout=build/r09_final/final``, all three modes::

   SIGNOFF FAIL plover_spw (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r09
   * - setup, worst of SS/TT/FF, func and mbist
     - +0.5 ps at SS, col_valid to u_col_in.u_cg_b.u_icg/ENA
   * - setup, shift
     - +315.0 ps at SS
   * - hold, every mode
     - +14.1 ps at FF, u_col_in.a_beat[57] to u_col_in.b_beat[34]/SI
   * - IR drop at peak-window power
     - 2.35% (14.8 mV), limit 2.4%
   * - DRC, router markers
     - 0, 0
   * - power at peak window (memories' Liberty and macro_mw included)
     - 66.77 mW, 57.12 mW of it in the memories
   * - clock skew, latency, port skew
     - 35 ps, 386 ps, 16 ps
   * - cells placed, cell area
     - 46,773, 7,244.8 um2
   * - utilization (cells, taps, macros)
     - 54.1%
   * - mutants, all and control
     - 86.7%, 90.0%

The worst setup path is new with 627abd1: the column stream's valid input
drives the enable of the skid entry's clock gate, after the 720 ps input
budget. The IR drop is within 0.05 points of its limit.
