r18: a stray write response stops the 1.2 writer
================================================

This run is the reason for release 1.3. It runs the 1.3 bench on the 1.2
function, that is release 1.1's RTL without the metal change, and shows that
one write response with no burst outstanding stops the writer until a cold
reset. It stays as the 1.2 result.

The sources were made in a folder outside the tree (``SOURCES``) from the
frozen tree with 1.1's patches and 1.3's model and bench patches, leaving out
1.3's RTL patch::

   python3 scripts/eco_sources.py --out SOURCES \
       eco/model.patch eco/rtl.patch eco/tb.patch eco/metal/model.patch eco/metal/tb.patch

The bench was compiled in the simulator with the kit's cell models and run
from the project root with ``+test=idle +gate_watch +period_ns=1.111``, the
plusargs of the bench's idle run. A probe bound outside the bench printed
``u_axi_wr.outstanding_q`` and the writer's phase. The probe reaches inside
the design, so it is not part of the bench.

Cause
-----

The idle case writes one page, waits out the idle window and then, at MARK 9,
the bench's AXI slave sends one OKAY response with nothing outstanding while
the ring is held quiet. The next flushed batch must then be written as page 1.
The 1.2 writer takes the response as the answer to a burst and subtracts it
from a count of zero::

   PROBE stray response offered for core edge 6834, outstanding_q 0
   PROBE t=7591.463 ns: outstanding_q 0, phase_q 0, b_fire_q 0
   PROBE t=7593.685 ns: outstanding_q 7, phase_q 0, b_fire_q 0
   PROBE t=20000.000 ns: outstanding_q 7, phase_q 1, data_issue 0, headers written 1, aw handshakes 7
   PROBE t=60000.000 ns: outstanding_q 7, phase_q 1, data_issue 0, headers written 1, aw handshakes 7
   BENCH FAIL waiting for 2 pages, 1 written (t=74484.773 ns)
   run idle: 1 pages checked, 80 beats, 10 literal-only and 10 match sequences, 325 foreign ring packets
   BENCH FAIL 1 errors

The count wraps to 7, and its bit 2 holds off every data burst. The second
page starts (phase 1, data) once its beats arrive, all 80 beats of the case are
accepted, but no address follows the seven bursts of page 0, and the bench
gives up after 60,000 quiet cycles. Nothing in ERROR shows the fault, because
the response was OKAY.

A core reset does not clear the count. The channel state is kept through a
core reset until the drain ends, and the drain waits for a count of zero, so
the writer stays in its drain (STATUS.DRAIN) after the reset. A second run of
the same case had the probe hold the ring at 29 us, pulse rst_core_n and then
rst_cold_n for 200 ns each, and print the count 300 ns after each release::

   PROBE before core reset: outstanding_q 7, drain_q 0
   PROBE 300 ns after the core reset: outstanding_q 7, drain_q 1, st_drain 1
   PROBE 300 ns after the cold reset: outstanding_q 0, drain_q 0

Only the cold reset frees the writer, and it also clears the configuration.

The sign-off's own Verilator build of the same sources fails the same way
(``BENCH FAIL waiting for 2 pages, 1 written (t=74492.550 ns)``).

Fix and result
--------------

Release 1.3 counts a response only against a count above zero and reports
the other ones in ERROR.AXI_STRAY. The same case on the 1.3 sources:

.. list-table::
   :header-rows: 1

   * - sources
     - outstanding_q after the stray
     - page 1
     - ERROR
     - bench
   * - 1.2 (this run)
     - 7
     - never written
     - not read
     - BENCH FAIL
   * - 1.3
     - 0
     - written, checked
     - 0x20, cleared by a write of 0x20
     - BENCH PASS

On 1.3 the next bursts count up from zero (``outstanding_q 1`` at 7812.552 ns,
back to 0 at 7826.995 ns). In the gate-probe bench the register unit's clock
gate stays closed around the stray, and bit 5 is still set::

   stray response: register unit gate probed on 8 edges, 0 with the enable high

Not covered here: the 1.2 run ends at the hang, so its ERROR read at the end
of the case was never made.
