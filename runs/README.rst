Runs
====

One row for each run that decided something. Slack is at the slow corner for
setup and the worse of slow and fast for hold, in ns, from the layout tool's
own extraction and timing unless the row says sign-off. Overflow counts global
route cells over their adjusted capacity. Area is the standard-cell area
without fill, in um2. The commit is the one whose RTL and scripts made the run.

=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================
Run Commit   Stage        WNS     TNS     Hold   Overflow DRC   Area      Record
=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================
r1  15c9e37  final        -0.474  -2.429  0.077  n/r      0     1,535,233 r1_reset_recovery.rst
r2  d19bc19  final, GDS   +0.307  0.000   0.077  4        0     1,523,949 r1_reset_recovery.rst
=== ======== ============ ======= ======= ====== ======== ===== ========= =====================================

n/r: not recorded. r1's global route log was overwritten by r2 before its
final overflow was read; it showed an overflow of 125 during incremental
repair.
