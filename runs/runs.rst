===================
Pallene-RVS Runs
===================

Each run that decided something is listed below, with its record. Slacks are
at SS in func mode unless a corner is named, and hold is the worst of SS and
FF. A dash marks a figure that the run did not produce.

.. table:: Table 1. Runs

   ===  =======  =======================  ========  ===  =========  ========  ===  ======  ======  ===============
   Run  Commit   Stage reached            WNS (ps)  TNS  Hold (ps)  Overflow  DRC  Cells   Util.   Record
   ===  =======  =======================  ========  ===  =========  ========  ===  ======  ======  ===============
   R01  a7ac84d  lane alone, placed       +74.9     0    --         --        --   12,446  55%     Lane Trial Run
   R02  3755f3b  synthesis, L = 4, 5, 6   +0.4      --   --         --        --   63,911  --      Lane Count
   R03  e9f7c88  detailed placement       +23.0     0    --         0         --   66,615  55.2%   First Placement
   R04  6a3edb4  detailed route           +17.7     0    +5.3       0         0    71,916  --      First Placement
   R05  9c29915  whole sign-off           +32.0     0    +4.9       0         0    70,929  56.3%   Whole Sign-off
   R06  8634484  whole sign-off           +29.8     0    +2.7       0         0    69,269  55.9%   Whole Sign-off
   R07  8634484  grid trial, routed       +34.2     0    +3.4       0         0    --      --      Whole Sign-off
   R08  20ef7a5  whole sign-off, clean    +30.9     0    +3.5       0         0    71,197  56.1%   Whole Sign-off
   R09  7f4d066  whole sign-off, clean    +34.0     0    +5.0       0         0    71,056  56.3%   Closure
   R10  04732d0  whole sign-off, clean    +28.6     0    +7.5       0         0    70,726  55.9%   Closure
   R11  04732d0  release bars on R10      +28.6     0    +7.5       0         0    70,726  55.9%   Release
   R12  3b0eb9a  detailed route, power    +24.3     0    +8.7       0         0    70,042  --      Power
   R13  bfe4a9f  detailed route, power    +31.0     0    +9.1       0         0    --      --      Power
   R14  47ff2a3  whole sign-off           +27.0     0    +7.4       0         0    72,960  56.6%   Power
   R15  04040e4  whole sign-off, clean    +27.0     0    +7.4       0         0    72,960  56.6%   Release 1.1
   R16  04040e4  release bars on R15      +27.0     0    +7.4       0         0    72,960  56.6%   Release 1.1
   R17  b73e445  whole sign-off, clean    +34.5     0    +5.7       0         0    74,487  --      Release 1.2
   R18  204e2c4  whole sign-off, clean    +34.1     0    +9.3       0         0    74,956  --      Release 1.2
   R19  51c3e7a  ECO, whole sign-off      +24.4     0    +11.6      0         0    74,956  --      Release 1.2
   R20  c856ef8  ECO, whole sign-off      +33.8     0    +9.4       0         0    74,956  --      Release 1.2
   R21  af84241  ECO, slack and slew      +33.8     0    +9.4       --        --   74,956  --      Release 1.2
   R22  4134806  ECO, whole sign-off      +33.8     0    +9.4       0         0    74,956  --      Release 1.2
   R23  f8f704c  ECO, slack and slew      +33.6     0    +9.3       --        --   74,956  --      Release 1.2.1
   R24  29df8d2  ECO, whole sign-off      +33.6     0    +9.3       0         0    74,956  --      Release 1.2.1
   R25  2485eee  hand-off views           +33.6     0    +9.3       --        --   74,956  --      Release 1.2.1
   R26  29df8d2  release bars on R24      +33.6     0    +9.3       0         0    74,956  --      Release 1.2.1
   R27  7692bec  800 ps trial, slack      +21.9     0    +9.2       0         0    --      53.87%  Release 1.3
   R28  91eaec0  800 ps, slack (1.25)     +13.9     0    +9.3       0         0    --      --      Release 1.3
   R29  46b865c  800 ps, slack (1.25)     +6.9      0    +9.9       0         0    --      --      Release 1.3
   R30  46b865c  800 ps, slack, checks    +7.9      0    +9.9       0         0    --      53.69%  Release 1.3
   R31  46b865c  ECO setup margin, slack  +5.9      0    +9.9       0         0    --      --      Release 1.3
   R32  48aa02b  whole sign-off, clean    +7.9      0    +9.9       0         0    77,243  53.69%  Release 1.3
   R33  48aa02b  release bars on R32      +7.9      0    +9.9       0         0    77,243  53.69%  Release 1.3
   R34  8a3cf5e  layout L1, slack         +17.6     0    +9.8       0         --   --      --      Release 1.3.1
   R35  3f7f76d  tap trial, slack         +8.5      0    +9.1       0         --   --      --      Release 1.3.1
   R36  28200a1  branch trial, slack      +6.8      0    +10.2      0         --   --      --      Release 1.3.1
   R37  3776180  whole sign-off, clean    +17.6     0    +9.8       0         0    79,034  54.37%  Release 1.3.1
   R38  3776180  release bars on R37      +17.6     0    +9.8       0         0    79,034  54.37%  Release 1.3.1
   R39  017833e  1.3 rebuilt, shift pwr   --        --   --         --        --   --      --      Release 1.3.1
   R40  e61e116  square, two columns      +7.5      0    +1.4       0         --   77,429  --      Release 1.4
   R41  e61e116  square, three columns    +14.7     0    +10.0      0         --   77,493  --      Release 1.4
   R42  5a0852b  square, whole sign-off   +54.0     0    +9.6       0         0    78,246  54.34%  Release 1.4
   R43  2f45032  whole sign-off, clean    +17.6     0    +9.8       0         0    79,034  54.37%  Release 1.4
   R43  2f45032  square, same run         +54.0     0    +9.6       0         0    78,246  54.34%  Release 1.4
   R44  2f45032  release bars on R43      +17.6     0    +9.8       0         0    79,034  54.37%  Release 1.4
   R45  2538ca9  slack, both layouts      +19.2     0    +7.7       0         --   --      --      Release 1.4.1
   R46  0d868e9  whole sign-off, clean    +17.0     0    +9.1       0         0    --      --      Release 1.4.1
   R47  13096dc  whole sign-off, clean    +17.0     0    +9.1       0         0    76,982  53.77%  Release 1.4.1
   R47  13096dc  square, same run         +47.7     0    +8.6       0         0    76,768  53.74%  Release 1.4.1
   R48  13096dc  release bars on R47      +17.0     0    +9.1       0         0    76,982  53.77%  Release 1.4.1
   R49  fb6b88b  whole sign-off, clean    +17.0     0    +9.1       0         0    76,982  53.77%  Release 1.4.2
   R49  fb6b88b  square, same run         +47.3     0    +8.6       0         0    76,768  53.74%  Release 1.4.2
   R50  fb6b88b  release bars on R49      +17.0     0    +9.1       0         0    76,982  53.77%  Release 1.4.2
   ===  =======  =======================  ========  ===  =========  ========  ===  ======  ======  ===============

R02's slack is the synthesis estimate and its cells exclude macros. R01 is the
lane alone in its own floorplan. From R09 on the layout includes the ECO
stage. R07 ran with the M8 and M9 straps at 12.5 um
from a working copy that was committed as 20ef7a5. R12 and R13 ran the
layout flow and the sign-off command's power check only, so their slacks are
the layout flow's own after the ECO stage. R14 ran the whole sign-off on its
layout, which failed only its record check, because power and cell area had
moved from R10's recorded figures as intended. R15 rebuilt the same layout
from committed files, and every figure equals R14's. R17 and R18 are the
base layout with spare cells; R18 is release 1.2's base. R19 and R20 are the
ECO on R18's base: R19 failed its equivalence check on the egress bit 62 and
cut a scan chain, and the fixes are in R20. R21 rebuilt R20's layout inputs and ran
the sign-off command's slack and electrical checks only, the two-step proof
of the ECO netlist, the netlist faults and the hand-off views. R22 is the
whole ``make signoff`` of commit 4134806 from a clean checkout. R23 to R26
build release 1.2.1's form of the change on the same base: R23 is its first
ECO layout with the sign-off command's slack and electrical checks, R24 the
whole ``make signoff`` of a clean checkout, R25 the hand-off views on R24's
layout, and R26 the sign-off command's release run on R24's build. The ECO
rows give the ECO stage's own extracted slack where the sign-off figure is
not stated. R27 to R31 are the 1.25 GHz grade's layouts, with the sign-off
command's slack and electrical checks at 800 ps (``--only``), so their slack
is the 1.25 GHz grade's. R27 is release 1.2.1's RTL, R28 adds the weight
copies, R29 holds the pins to release 1.2.1's places, R30 adds the ECO's hold
buffers at the endpoints that hold repair left, and R31 tried a 10 ps setup
margin in the ECO stage, which was not kept. R28 to R31 were built from
working copies. R28's content was committed as 91eaec0, R29's as 46b865c
without the ECO stage's hold buffers, and R31's is 46b865c with the setup
margin, which was not committed. R30's layout equals R32's byte for byte.
R32 is the whole ``make signoff`` of a clean checkout at both grades, and R33
the sign-off command's release runs on R32's build. R32 and R33 give the
1.25 GHz slack; at 1.125 GHz setup was +38.9 ps.

R34 is layout L1 of commit 8a3cf5e (the SRAM hold in shift), with the sign-off
command's slack and electrical checks of both grades (``make
signoff-slack``); R35 and R36 are the two ingress clock trials on it, judged
the same way and taken out by commit a77ab29. R37 is the whole ``make
signoff`` of a clean checkout of commit 3776180, whose layout equals L1's
flow, and R38 the release runs on R37's build. R39 rebuilt release 1.3's
layout from its commit 017833e, at 6 layout threads rather than 8, only for
the shift power estimate before the SRAM hold; it was not signed off.

R40 and R41 are the square derivative's two candidate arrangements, laid
out to the ECO stage at the flow of commit e61e116 (layout built at
800 ps). Their rows give the layout flow's own figures on global routes at
800 ps, with no sign-off run. R42 is the whole sign-off run of the chosen
arrangement (pallene_rvs_sq at 1.125 GHz) on the layout of commit 5a0852b,
which equals R41's byte for byte; it passed every check but the record, as
the derivative had no recorded row yet. R43 is the whole ``make signoff`` of
release 1.4 from a clean checkout of commit 2f45032: both layouts and all
three configurations, the released layout's slack at 1.25 GHz in its first
row and the square's at 1.125 GHz in its second. R44 is the sign-off
command's release runs of the three configurations on R43's build.

R45 is the working copy of release 1.4.1's first RTL and constraint change
on commit 2538ca9 (before the APB error flag's reset), laid out and timed
with the sign-off command's slack and electrical checks of all three
configurations. R46 is ``make signoff SIGNOFF_ARGS=--record`` of a clean
checkout of commit 0d868e9; both grades of the released layout failed only
the constrained check, in shift mode, and the run was stopped before the
derivative's. R47 is the same command on commit 13096dc in the same
checkout, whose layout stages from the ECO on were rebuilt. R48 is the
sign-off command's release runs of the three configurations on R47's build.

R49 is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` of a clean
checkout of commit fb6b88b, with the ECO stage's clock balance and the
hand-off constraints' pessimism credit. Its first call, with 7 jobs for each
sign-off run, lost the 1.125 GHz run to the out-of-memory killer and was
stopped; the second call reused its layouts. R50 is the sign-off command's
release runs of the three configurations on R49's build.
