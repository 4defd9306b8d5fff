Compact floorplan trials
========================

Five layouts of the compact derivative compared the frozen outline with one more row,
two other placement densities and a channel of the two halos alone between the profile
SRAMs. Each ran the flow from floorplan to the final stage on the synthesized netlist of
release 1.1's patched RTL (33,618 cells, 581,158.8 um2), at four threads, with the
detailed router at its own eight. The stage scripts were those of commit d3ebd05, whose
files match the input checksums that each stage wrote, and each trial read the
derivative's settings of commit ee69075 and then the settings of its row.

===== ================================================================================
Trial Settings after the derivative's
===== ================================================================================
A     none, so the frozen outline, a 100 um profile channel and density 0.70
B     296 rows of 3,496 sites, die 1,698.24 x 1,141.56 um, core 1,678.08 x 1,118.88 um
A66   ``place_density 0.66``
A74   ``place_density 0.74``
C40   ``profile_channel 40.0``
===== ================================================================================

The floorplan stage of A::

   floorplan: cells 581315.6 um2, macros 609747.0 um2, core 1672.80 x 1115.10 um, starting utilization 63.85%
   floorplan: south pin gap 391.68 um between halos
   floorplan: slot of 23.84 um between halos blocked
   floorplan: free area 1076340 um2, synthesized cells fill 54.0% of it

B gave a south pin gap of 396.96 um, a slot of 29.12 um and 1,087,350 um2 of free area.
C40 has the free area of A, since the 60 um of rows that it takes from the channel lie
above the stack instead.

Placement
---------

Placed area is the placer's cell area at the end of global placement, and the minimum
density is that area over the free area that the placer counts. Setup is the worst slack
on the placer's estimates with ideal clocks. The largest move is that of detailed
placement, and the reach is the distance from the farthest cell to its nearest spare
cluster (limit 155 um).

===== ========= ======== ========= ======== ======= ========== ======= =====
Trial Die um2   Starting Free um2  Placed   Minimum Setup (ns) Largest Reach
                                   um2      density            move um um
===== ========= ======== ========= ======== ======= ========== ======= =====
A     1,926,216 63.85%   1,076,340 694,538  0.652   +0.22      121     148
B     1,938,643 63.44%   1,087,350 694,184  0.645   -0.06      115     153
A66   1,926,216 63.85%   1,076,340 697,114  0.654   +0.29      117     152
A74   1,926,216 63.85%   1,076,340 694,467  0.652   +0.36      80      150
C40   1,926,216 63.85%   1,076,340 694,801  0.651   +0.01      266     151
===== ========= ======== ========= ======== ======= ========== ======= =====

Every trial stitched 16 chains of 404 and 405 flops and added 408 spare cells in 34
clusters, and no spare cell stands in a trial's scan chain list. The placement stage's
setup check reported only the 34 spare flops' clock pins as unclocked.

Routing and final stage
-----------------------

Overflow is that of the global router's first pass, in tracks over capacity and in gcell
edges short of tracks. Its later passes cleared it in every trial, and the routing stage,
which stops on any overflow left, passed. The fullest gcell area is given as a share of
what detailed routing can fill. Setup and hold are the final stage's worst slacks on the
flow's extraction with the technology LEF's cut resistances, setup at the slow corner and
hold the worse of slow and fast, with 5% derates. Cell area excludes the macros.

===== ========= ====== ======= ========= ========= ====== ====== =======
Trial Overflow  Edges  Fullest Global    Routed    Setup  Hold   Cell
      (tracks)  short  gcells  wire um   wire um   (ns)   (ns)   area um2
===== ========= ====== ======= ========= ========= ====== ====== =======
A     4,475     1,613  91%     2,744,976 1,961,287 +0.745 +0.083 747,781
B     4,611     1,574  93%     2,747,503 1,963,400 +0.663 +0.091 744,140
A66   7,762     2,143  85%     2,858,651 2,046,370 +0.583 +0.102 747,467
A74   6,027     1,788  95%     2,695,749 1,914,338 +0.846 +0.086 743,523
C40   4,199     538    92%     2,772,758 1,975,954 +0.491 +0.097 748,516
===== ========= ====== ======= ========= ========= ====== ====== =======

All five routed with 0 violations and 0 antenna violations, and the final stage listed no
slew, capacitance or fanout violator.

Choice
------

The frozen outline at density 0.70 (A) stays. Among the four trials with the 100 um
channel its first pass of global routing overflowed by the fewest tracks, its setup slack
is second only to A74's, and its routed wire is within 2.5% of the shortest.

B gave 12,427 um2 more die (0.6%) and nothing for it. Its setup fell to +0.663 ns, it was
the only trial with negative slack at placement (-0.06 ns), and its overflow in tracks and
its wire were slightly higher than A's. The die goal leaves no larger 1.5:1 outline.

A66 asked for a density barely above its minimum (0.66 against 0.654), so the placer
spread the cells over nearly all of the free area. The routed wire grew by 4.3%, the first
pass overflowed by 73% more tracks, and setup fell to +0.583 ns, on the upper profile
SRAM's read into ``prof_rdata_q[1]``.

A74 gave 0.10 ns more setup and 2.4% less wire, but its first pass overflowed by 35% more
tracks and its fullest gcells reached 95% of what detailed routing can fill, against 91%
in A. With setup slack above 0.7 ns in both, the lower overflow of A was preferred.

The 40 um channel
-----------------

C40 routed with 0 violations, and its first pass overflowed less than A's (4,199 tracks
and 538 edges short, against 4,475 and 1,613). The plan predicted an overflow of global
route at the channel's opening, and in this flow that did not happen.

The trial showed the rest of the finding. At placement the placer's estimate put 0.11 pF on
``u_energy.u_prof0.u_sram/A_DOUT[18]``, against the macro's output limit of 0.064 pF, and
detailed placement moved one cell by 266 um, against 121 um at most in A. Setup was the
lowest of the five (+0.491 ns), and the lower SRAM's read into
``u_energy.prof_rdata_q[0][16]`` was the second worst path at +0.50 ns. In A no read of that
SRAM is among the five worst paths of the clock group, which start at +0.74 ns.

The final stage's report lists no capacitance violator for C40 on the flow's extraction,
and which stage removed the violation seen at placement was not looked at. Sign-off's
electrical check on the lower profile SRAM's outputs was not run on C40. The trial shows
that a 40 um channel routes in this flow, not that it meets the SRAM's output limit.

Not checked
-----------

No sign-off check ran on any trial, and their timing is the flow's own. The scan order and
shift checks, the clock gating, insertion delay and reset checks, equivalence and the
hand-off views were not run. The trials ran at four threads against the pinned eight.
Trial A's final DEF came out byte-identical to the routed DEF of the derivative's release
build at eight threads (sha256 65b68ae3...0a05), which the ECO stage then left unchanged,
so A's figures above are those of release 2.0's routed layout on the flow's extraction.
