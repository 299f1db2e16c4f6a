r39: CI on an idle machine after the mends
==========================================

``.ci/run`` on a fresh clone of dacf1fd with an empty build folder, an empty
HOME and nothing else running, on the build machine of this session (a
replacement of r35's)::

   ci: benches took 634 s
   ci: flow-1.0 took 262 s
   ci: flow-1.5 took 318 s
   ci: flow-1.6 took 272 s
   ci: flow-1.7 took 291 s
   ci: all parts took 634 s
   exit 0

Every part passed, with 1.5's bench at COMPARE_BYTES 4 in flow-1.5 for the
first time. The whole run took 10.6 minutes against r35's 21.9; the machine
differs, so the two are not a measure of the change.
