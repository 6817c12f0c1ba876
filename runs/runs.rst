=========
Run table
=========

One row per run that reached a stage and decided something. Slack figures are
at the slow corner (SS, 0.63 V, 100 C) in func mode. Hold is not judged before
the clock tree. Area is cells plus macros.

============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
run          commit     stage         WNS (ps)  TNS (ns)  hold   overflow   DRC    area (um2)  record
============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
sizing       d8b0141    synthesis     n/a       n/a       n/a    n/a        n/a    42,805      2026-12-25-sizing.rst
place-01     7512629    placement     -90.4     -38.0     n/a    0          n/a    42,805      2026-12-25-place-01.rst
place-02     d7d454c    placement     +16.5     0         n/a    0          n/a    41,877      2026-12-25-place-02.rst
============ ========== ============= ========= ========= ====== ========== ====== =========== ==========================
