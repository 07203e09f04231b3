Runs
====

Each row is one run of the flow on the full design. A record of each run that
decided something is in this folder. Rows at the sign-off stage give the
figures of ``signoff run`` on the routed database (WNS at the slow corner,
hold at the fast corner, both in ``func``); the other rows give the flow's own
timing at that stage.

===== ============ ========== ======== ========= ========= ========= ===== =============== ======================
Run   Stage        CANDIDATES WNS (ns) TNS (ns)  Hold (ns) Overflow  DRC   Cell area (um2) Record
===== ============ ========== ======== ========= ========= ========= ===== =============== ======================
1     synthesis    4          n/a      n/a       n/a       n/a       n/a   757,066         01-sizing.rst
2     synthesis    8          n/a      n/a       n/a       n/a       n/a   785,326         01-sizing.rst
3     synthesis    12         n/a      n/a       n/a       n/a       n/a   806,149         01-sizing.rst
4     placement    4          -0.408   -2.312    -0.387    n/a       n/a   956,476         02-placement.rst
5     placement    4          +0.021   0.000     -0.373    n/a       n/a   972,568         03-pipelined-rtl.rst
5     sign-off     4          +0.185   0.000     -0.031    0         0     1,071,011       04-first-signoff.rst
6     final        4          -0.042   -0.042    +0.070    0         n/a   n/a             05-signoff.rst
7     sign-off     4          -0.042   -0.042    +0.096    0         0     1,078,947       05-signoff.rst
7     sign-off     4          +0.122   0.000     +0.095    0         0     1,079,138       05-signoff.rst
8     sign-off     4          +0.122   0.000     +0.095    0         0     1,079,138       05-signoff.rst
10    sign-off     4          +0.052   0.000     +0.057    0         0     1,080,790       06-closure.rst
11    sign-off     4          +0.056   0.000     +0.063    0         0     1,080,510       07-release.rst
12    sign-off     4          +0.056   0.000     +0.063    0         0     1,080,510       07-release.rst
13    sign-off     4          +0.056   0.000     +0.063    0         0     1,080,510       08-after-release.rst
16    final        4          +0.155   0.000     +0.073    0         n/a   n/a             08-after-release.rst
18    sign-off     4          +0.056   0.000     +0.063    0         0     1,080,510       08-after-release.rst
19    final        4          +0.056   0.000     +0.051    0         n/a   1,080,508       09-power-recovery.rst
20    placement    4          +0.034   0.000     n/a       n/a       n/a   n/a             09-power-recovery.rst
22    final        4          -0.201   -4.352    +0.086    0         n/a   1,045,773       09-power-recovery.rst
23    sign-off     4          -0.201   -4.292    +0.086    0         0     1,045,773       09-power-recovery.rst
24    final        4          -0.300   -9.747    +0.085    0         n/a   n/a             10-setup-eco.rst
25    final        4          -0.043   -0.436    +0.086    0         n/a   n/a             10-setup-eco.rst
26    final        4          -0.107   -2.079    +0.086    0         n/a   n/a             10-setup-eco.rst
27    final        4          -0.039   -0.373    +0.086    0         n/a   n/a             10-setup-eco.rst
28    sign-off     4          -0.039   -0.316    +0.086    0         0     1,045,490       10-setup-eco.rst
29    global route 4          -0.427   -18.079   n/a       n/a       n/a   n/a             11-rtl-timing.rst
30    global route 4          -1.569   n/a       n/a       n/a       n/a   n/a             11-rtl-timing.rst
31    clock tree   4          -1.813   -23.834   n/a       n/a       n/a   n/a             11-rtl-timing.rst
34    final        4          +0.045   0.000     +0.080    0         n/a   n/a             11-rtl-timing.rst
35    sign-off     4          +0.154   0.000     +0.091    0         0     1.0477e+06      11-rtl-timing.rst
36    sign-off     4          +0.154   0.000     +0.091    0         0     1.0477e+06      11-rtl-timing.rst
37    final        4          +0.046   0.000     +0.080    0         n/a   n/a             12-bypass-eco.rst
38    sign-off     4          +0.154   0.000     +0.091    0         0     1.0481e+06      12-bypass-eco.rst
39    routing      4          n/a      n/a       n/a       n/a       n/a   n/a             12-bypass-eco.rst
40    sign-off     4          +0.154   0.000     +0.091    0         0     1.0481e+06      12-bypass-eco.rst
41    routing      4          n/a      n/a       n/a       n/a       0     n/a             12-bypass-eco.rst
42    routing      4          n/a      n/a       n/a       0         31    n/a             13-held-routing.rst
43    power        4          n/a      n/a       n/a       n/a       n/a   n/a             13-held-routing.rst
44    trees        4          n/a      n/a       n/a       n/a       n/a   n/a             13-held-routing.rst
45    final        4          +0.046   0.000     +0.080    0         n/a   n/a             13-held-routing.rst
46    check        4          n/a      n/a       n/a       n/a       n/a   n/a             13-held-routing.rst
47    sign-off     4          +0.154   0.000     +0.091    0         0     1.0481e+06      13-held-routing.rst
48    global route 4          -0.458   -2.828    -0.182    n/a       n/a   n/a             14-release-13.rst
49    final        4          +0.073   0.000     +0.071    0         n/a   n/a             14-release-13.rst
50    sign-off     4          +0.073   0.000     +0.086    0         0     1.0668e+06      14-release-13.rst
51    final        4          +0.076   0.000     +0.070    0         n/a   n/a             14-release-13.rst
52    sign-off     4          +0.076   0.000     +0.085    0         0     1.0669e+06      14-release-13.rst
53    final        4          +0.050   0.000     +0.053    0         n/a   n/a             14-release-13.rst
54    sign-off     4          +0.050   0.000     +0.079    0         0     1.0688e+06      14-release-13.rst
56    power        4          n/a      n/a       n/a       n/a       n/a   n/a             14-release-13.rst
57    clock tree   4          -0.369   -1.606    +0.045    n/a       n/a   n/a             15-release-131.rst
58    final        4          -0.021   -0.023    +0.097    0         n/a   n/a             15-release-131.rst
59    eco          4          -0.012   -0.012    n/a       n/a       n/a   n/a             15-release-131.rst
60    eco          4          -0.081   n/a       n/a       n/a       n/a   n/a             15-release-131.rst
61    final        4          +0.128   0.000     +0.097    0         n/a   n/a             15-release-131.rst
62    check        4          n/a      n/a       n/a       n/a       n/a   n/a             15-release-131.rst
63    final        4          +0.125   0.000     +0.100    0         n/a   n/a             15-release-131.rst
64    sign-off     4          +0.125   0.000     +0.095    0         0     1.0690e+06      15-release-131.rst
65    power        4          n/a      n/a       n/a       n/a       n/a   n/a             15-release-131.rst
===== ============ ========== ======== ========= ========= ========= ===== =============== ======================
