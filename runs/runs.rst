Runs
====

One row for each layout run that decided something. Slack is the worst at SS (setup) and at
the corner named (hold), in ps, from the layout tool's own timing unless the row says
sign-off or flat. Overflow is gcell edges over the adjusted capacity after global routing,
DRC the detailed router's count. Each record (runs/rNN_*.rst) gives cause, fix and figures.

===== ========== ============ ========== ===== ======= ========== ======== ===== ======= ================
run   level      stage        commit     WNS   TNS     hold       overflow DRC   area    record
===== ========== ============ ========== ===== ======= ========== ======== ===== ======= ================
r01   both       synthesis    1a8f7eb    \-    \-      \-         \-       \-    \-      first synthesis
r02   eca_bank   placed       75317dd    +76.5 0       +27 SS     2 trial  \-    51.9%   placed bank
r03   eca        placed       6747c68    +66.8 0       +25.4 SS   2        \-    \-      placed top
r04   eca_bank   routed       5302fcd    +62.1 0       +16.0 FF   0        0     53.4%   routed bank
r05   eca        routed       6928d08    +21.6 0       +2.2 FF    28       0     \-      routed top
r08   eca_bank   routed       d3aedee    +96.2 0       +16.5 FF   1        0     \-      bank grid
r09   eca        routed       242ae2b    +39.0 0       +10.1 FF   8        0     \-      top grid
r10   both       sign-off     242ae2b    +37.8 0       +9.0 FF    8        0     52.2%   whole sign-off
r11   eca_bank   routed       c43f547    +64.8 0       +13.2 FF   4        0     52.8%   hold buffers
r11   eca        routed       01f0235    +33.9 0       +10.8 FF   3        0     \-      hold buffers
r11   eca        routed       5877792    +40.9 0       +10.5 FF   35       0     \-      hold buffers
r12   eca_bank   routed       77faa06    +54.5 0       +11.8 FF   \-       0     52.7%   correction stall
r13   eca        routed       31ef5ba    +62.1 0       +11.7 FF   \-       0     \-      final layouts
r13   eca_bank   sign-off     77faa06    \-    \-      \-         \-       \-    52.7%   final layouts
r14   eca_bank   routed       3c0af16    +56.0 0       +11.4 FF   1        0     52.7%   top grid, sign-off
r14   eca_bank   sign-off     3c0af16    +77.7 0       +11.2 FF   \-       \-    52.7%   top grid, sign-off
r14   eca        routed       f3efee9    +58.3 0       +9.3 FF    28       0     \-      top grid, sign-off
r14   eca        sign-off     f3efee9    +55.8 0       +9.0 FF    \-       \-    \-      top grid, sign-off
r16   eca_bank   routed       5371e34    +36.7 0       +8.1 FF    \-       0     52.9%   budgets, spares
r16   eca_bank   sign-off     5371e34    +38.5 0       +7.3 FF    \-       \-    52.9%   budgets, spares
r16   eca        routed       308be4c    +35.5 0       +7.7 FF    37       0     \-      budgets, spares
r16   eca        sign-off     308be4c    +43.8 0       +7.5 FF    \-       \-    \-      budgets, spares
r17   eca_bank   release      c821c86    +38.5 0       +7.3 FF    \-       \-    52.9%   release 1.1
r17   eca        release      c821c86    +43.8 0       +7.5 FF    \-       \-    \-      release 1.1
r20   eca_bank   release      2180f0b    +38.5 0       +7.3 FF    \-       \-    52.9%   release 1.2
r20   eca        release      2180f0b    +43.8 0       +7.5 FF    \-       \-    \-      release 1.2
r21   eca_bank   routed       c369c09    +39.3 0       +10.0 FF   \-       0     \-      release 1.2 defects
r21   eca        routed       c369c09    +32.6 0       +10.4 FF   \-       0     \-      release 1.2 defects
r21   eca_bank   sign-off     c369c09    +47.5 0       +9.2 FF    \-       \-    \-      release 1.2 defects
r21   eca        sign-off     c369c09    +64.8 0       +10.0 FF   \-       \-    \-      release 1.2 defects
r21   eca_bank   routed       47e519b    +47.4 0       +8.9 FF    \-       0     52.9%   release 1.2 defects
r21   eca        routed       47e519b    +45.6 0       +10.1 FF   \-       0     \-      release 1.2 defects
r22   eca_bank   release      8050733    +47.0 0       +8.7 FF    \-       \-    52.9%   release 1.3
r22   eca        release      8050733    +50.7 0       +9.8 FF    \-       \-    \-      release 1.3
r23   eca        sign-off     c74d375    +50.7 0       +9.8 FF    \-       \-    \-      fragment-ordered in step
===== ========== ============ ========== ===== ======= ========== ======== ===== ======= ================

Area is the bank's utilization (cells, taps and macros over the core). Rows r08 and r10 give
sign-off's slack (r10 the top's), and row r05 gives the flat figures over both levels, read with
each level's extracted parasitics.
