=========
Run table
=========

One row per run that reached a stage and decided something. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) in func mode. Hold is not judged before
the clock tree, and after it the column gives the worst hold slack in ps over
all modes and corners. Area is cells plus macros.

============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
run          commit     stage         WNS (ps)  TNS (ns)  hold   overflow   DRC    area (um2)  record
============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
sizing       d8b0141    synthesis     n/a       n/a       n/a    n/a        n/a    42,805      2026-12-25-sizing.rst
place-01     7512629    placement     -90.4     -38.0     n/a    0          n/a    42,805      2026-12-25-place-01.rst
place-02     d7d454c    placement     +16.5     0         n/a    0          n/a    41,877      2026-12-25-place-02.rst
route-01     c2b1690    sign-off      +3.8      0         +8.3   0          0      46,686      2026-12-25-route-01.rst
route-02     c48528b    sign-off      +6.9      0         +9.1   0          0      47,434      2026-12-26-route-02.rst
margin-1     56b1aee+   sign-off      +6.5      0         +7.3   n/a        n/a    n/a         2026-12-26-closure.rst
margin-2     56b1aee+   global route  -75.4     n/a       -15.4  n/a        n/a    n/a         2026-12-26-closure.rst
margin-3     56b1aee+   sign-off      +7.3      0         +6.0   n/a        n/a    n/a         2026-12-26-closure.rst
margin-4     a681260+   sign-off      +14.3     0         +5.3   n/a        0      n/a         2026-12-26-closure.rst
closure-1    b1ba18a    sign-off      +6.9      0         +9.1   0          0      47,434      2026-12-26-closure.rst
closure-2    c1777b1    sign-off      +6.9      0         +9.1   0          0      47,434      2026-12-26-closure.rst
release-1.0  c1777b1    sign-off      +6.9      0         +9.1   0          0      47,434      2026-12-26-closure.rst
spares-plc   b4ea062+   routing       +8.3      0         +7.6   0          n/a    n/a         2026-12-27-spares.rst
spares-fill  b4ea062    routing       +0.9      0         +9.3   0          0      47,631      2026-12-27-spares.rst
spares-1     06d6b12    sign-off      +8.3      0         +9.1   0          0      47,631      2026-12-27-spares.rst
spares-2     34fe326    sign-off      +8.3      0         +9.1   0          0      47,631      2026-12-27-spares.rst
release-1.1  34fe326    sign-off      +8.3      0         +9.1   0          0      47,631      2026-12-27-spares.rst
eco-a        deecdc2+   ECO           -97.5     -0.1      +9.3   0          0      47,631      2026-12-28-eco.rst
eco-b        deecdc2+   ECO           -97.2     -0.1      +9.3   0          0      47,631      2026-12-28-eco.rst
eco-c        deecdc2+   ECO           +0.9      0         +9.3   0          0      47,631      2026-12-28-eco.rst
eco-d        deecdc2+   ECO           +0.9      0         +9.3   0          0      47,631      2026-12-28-eco.rst
eco-1        5cf7a30    sign-off      +7.8      0         +9.1   0          0      47,631      2026-12-28-eco.rst
============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
