Slice A0 rebuild 2: the slice built on a third machine
======================================================

The machine of run slice-a0-rebuild1 was replaced with its databases, so the slice was built again from RTL to
hand-off views with ``make slice THREADS=8`` at commit ``a9bc5c3`` (17:50 to 20:28 UTC). The closing round ran
with the diagnostic writes of commit ``a7f95af``, which change no cell or wire.

This machine routes about 2.8 times slower than the last one: the detailed route took 69 minutes (25 on the machine
of rebuild 1), and the whole build 2 h 38 min.

Every figure read matches rebuild 1 and route 4:

::

   router violations by iteration: 18894 3223 2782 147 36 1 1 1 1 0
   eco hold_repaired: corner slow, worst setup slack 6.5 ps, worst hold slack 30.5 ps
   eco hold_repaired: corner fast, worst setup slack 131.5 ps, worst hold slack 8.1 ps
   eco: 18 added, 0 resized, 0 moved: 0.04% of 46868 cells touched (limit 4.0%), SLVT 13.3% (limit 20.0%)
   eco: detailed route left 0 violations
   views: 155 input pins held to 320 ps
   views: 6280 registers, mean clock arrival 178.5 ps at the slow corner
   views: 6280 registers, mean clock arrival 139.6 ps at the typical corner
   views: 6280 registers, mean clock arrival 119.7 ps at the fast corner

``signoff run`` was not run on this build, and ``make slice-b0`` was not run on it.

Sign-off
--------

Later, on the same machine: ``signoff run signoff/rsc_slice.toml --out build/signoff/rsc_slice-a0 -j 6 --record`` at
commit ``2314f66`` gave SIGNOFF PASS rsc_slice-a0, 27 passed (``runs/signoff/rsc_slice-a0-rebuild2.txt``). Every figure
that it wrote to ``runs/signoff.csv`` equals that of the earlier sign-off, so the file did not change.
