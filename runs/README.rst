..
   ===========================================================================
   README.rst  Table of layout runs
   ===========================================================================

======
Runs
======

Each run that decided something has a record in this folder. The table gives
the stage reached and the main figures at ss_100C_1v60 (setup) and
ff_n40C_1v95 (hold), with the commit the run was built from.

=== =========== ================= ========= ========= ========= ========= ===== ================ ============================
Run Commit      Stage             WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC   Area             Record
=== =========== ================= ========= ========= ========= ========= ===== ================ ============================
01  e616bf5     detail placement  +0.845    0         not run   not run   -     48.9%, 40,740    01-first-placement.rst
02  d0724f8     GDS, sign-off     +0.504    0         +0.110    none      1     49.8%, 40,512    02-first-signoff.rst
03  9957786     GDS, sign-off     +0.358    0         +0.010    none      1     49.4%, 40,683    03-second-signoff.rst
04  a7ab1fa     GDS, sign-off     +0.907    0         +0.014    none      2     49.6%, 39,436    04-clean-rebuild-signoff.rst
05  64bcb5c     GDS, sign-off     +0.899    0         +0.020    none      0     49.5%, 39,338    05-final-signoff.rst
=== =========== ================= ========= ========= ========= ========= ===== ================ ============================
