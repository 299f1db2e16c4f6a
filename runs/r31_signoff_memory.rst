r31: memory of one sign-off run
===============================

``make signoff-1.6`` was started in the working tree at 06:16 on r30's
layout (commit 94af0d2), with a sampler that summed the resident memory of
its process tree every 5 s, while the first start of the release run (r32)
was building its layouts beside it. It was stopped at 06:21, after the lock,
rebuilt and design checks, because its memory showed that two release
targets and this run could not share the machine.

::

   06:17:16   2.7 GB   lock, rebuilt, design checks
   06:19:27   8.4 GB   bench and timing sessions starting
   06:21:04  12.6 GB   peak before the stop

   5.2 GB   the sign-off command's own process
   2.0 GB   each of the timing sessions (func SS, func FF, shift SS, ...)
            that it runs beside it, four at once at -j 4

So a sign-off run at N threads holds about 5 + 2 N GB: 13 GB at four
threads, 17 GB at six and 21 GB at eight. In r29, three sign-off runs at 8, 6
and 4 threads (about 51 GB) with own checks beside them did not fit the
machine's 47 GB, which is why the kernel stopped the grade's run twice. The
first start of r32 (commit 94af0d2) had estimates of 12 GB a target and was
stopped after two minutes; ``make signoff`` now takes its estimates from the
thread count (commit f9ebd0c), and r32's report measures each target.

The run was stopped before its bench, so it says nothing about the 1.6
layout's sign-off, which r32 gives.
