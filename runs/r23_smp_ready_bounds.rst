..
   ----------------------------------------------------------------------------
   r23_smp_ready_bounds.rst  Bounds on smp_ready: held replica header and a
                             second clk_ddc reset
   ----------------------------------------------------------------------------

==============================================================
R23 Bounds on smp_ready: held replica header and second reset
==============================================================

1 The run
=========

Two cases of a clk_ddc reset fell under row 2 of the table of bounds on
``smp_ready`` (specification, section 5.2) while their latest edge
exceeded row 2's simulation figure of 10: a held replica header, and a
second reset before ``smp_ready`` has risen after a first. The
measurement gains both (``tests/measure_tb.sv``, commits cb294f8,
e17ea09 and 4584625):

- ``+replica``: pulse A (two iterations) is in the engines, and a header
  for replica D waits with the FIFO full until no pulse reads the replica
  memory. ``rst_ddc_n`` falls 13 periods before to 2 periods after the
  edge at which the port would have taken the next beat, in quarter
  periods, then 5.5 to 9 periods before in steps of 0.035 period (161
  trials at each phase).
- ``+twice``: with the FIFO empty and the decoder idle, a second reset
  falls 0 to 12.25 periods after the release of a first, in quarter
  periods, eight times over (392 trials at each phase). From the second
  release the source offers one beat of an unknown type that carries the
  trial number, and the run follows it to the decoder.
- Every reset run watches ``smp_ready`` for 24 edges after the first
  edge that can take a beat and counts the trials in which it is low
  again.

R23 is one ``make measure-rtl ROS_MEASURE_JOBS=8`` in a clean clone of
4584625 with an empty home folder, beside a CI rehearsal for part of the
time. It ended with exit 0 after 3,590 seconds. The RTL is that of
release 3.1 (0d2c068), unchanged.

2 Figures
=========

At the four clk_ddc phases (1.77, 3.14, 4.51 and 5.88 ns)::

    ready: after rst_ddc_n at most 10, after rst_core_n at most 6 (each phase);
           smp_ready low again within 24 edges: 0 of 400 after either pin (each phase)
    held:  first edge 14 in 8, 7, 9 and 8 of 100 trials; low again: 0 of 100 (each phase)
    replica phase 1.77 ns: first edge 14 in 5 of 161 trials
    replica phase 3.14 ns: first edge 14 in 3 of 161 trials
    replica phase 4.51 ns: first edge 14 in 8 of 161 trials
    replica phase 5.88 ns: first edge 14 in 4 of 161 trials
    replica: at most 14 at each phase; low again: 0 of 161 (each phase)
    twice phase 1.77 ns: at most 12 with the second fall before smp_ready rose (264 trials), at most 10 after
    twice phase 1.77 ns: smp_ready low again within 24 edges after that edge: 25 of 392 trials
                         (that edge at most 4, second fall 0.93 to 2.61 periods after the first release),
                         high again from edge 13 at most
    twice phase 1.77 ns: the beat taken at that edge reached the decoder in 367 of 392 trials (0 of the 25 ...)
    twice phase 3.14 ns: ... 12 (265 trials) ... 10 after; low again 23 of 392 (0.44 to 2.47), 13 at most;
                         reached the decoder in 370 of 392 (1 of the 23)
    twice phase 4.51 ns: ... 12 (262 trials) ... 10 after; low again 32 of 392 (0.76 to 2.59), 13 at most;
                         reached the decoder in 361 of 392 (1 of the 32)
    twice phase 5.88 ns: ... 12 (263 trials) ... 10 after; low again 30 of 392 (0.27 to 2.91), 13 at most;
                         reached the decoder in 362 of 392 (0 of the 30)

Over the phases: the held pulse header gave the 14th edge in 32 of 400
trials (falls 7.03 to 8.92 periods before the reference edge), as in
R22; the held replica header the 14th in 20 of 644 trials (falls 8.08 to
8.99 periods before), the 13th in 125 and the 8th to the 12th in the
rest. In the second-reset case every beat that was lost was lost in a
trial in which ``smp_ready`` was high at the 4th edge and low again from
the 5th: 108 of those 110 trials lost the beat, and the other 1,458
trials kept it. The pulse periods are unchanged: 6,280 to 6,282, 11,420
to 11,424, 16,562 to 16,564 and 21,702 to 21,704 cycles for 0 to 3
iterations.

3 The defect
============

A copy of the testbench that printed the flush handshake at each edge
(not kept) traced trials at the first phase. In a trial of the defect
(second fall 1.47 periods after the first release):

- the first reset's acknowledgement fell into clk_ddc at the first edge
  after the second release, ``flush_waiting`` fell at the second, and at
  the third edge ``smp_ready`` and the second reset's ``flush_request``
  rose together;
- the port took the beat at the 4th edge, 3.25 periods after the
  release. Its pointer step reached clk_core about 6.0 periods after the
  release, while ``ddc_flush`` was high from about 2.9 to 6.9 periods
  after it, until the request had fallen, so the read pointer followed
  the write pointer over the beat;
- ``smp_ready`` was high again from the 13th edge.

The RTL is release 3.1's and is not changed here. The specification,
section 5.2, states the defect; the integration notes, section 5, ask the
source to let ``rst_ddc_n`` fall again only after ``smp_ready`` has
risen, which no trial of the run broke.

4 Bounds
========

The table's rule adds one edge for each synchronizer crossing on the
longest path. For a second reset before ``smp_ready`` has risen, the
traces showed that path starting in the first reset's handshake: the
second reset's request rises only once the first reset's acknowledgement
has fallen back into clk_ddc, which it did at the last edge before the
second release (the 12th-edge trials) or at the first edge after it (the
trial of the defect). The first reset's request falling into clk_core
and its acknowledgement falling back come ahead of the four crossings of
the second reset, so the rule adds six edges there, not four. The
figures and bounds of row 3:

============================== ============ ============ =========
Case                           Simulation   Crossings    Bound
============================== ============ ============ =========
held pulse header              14           4            18
held replica header            14           4            18
second reset                   13           6            19
============================== ============ ============ =========

The second-reset figure counts a trial whose beat was lost to the edge
from which ``smp_ready`` stays high (the 13th); without the defect it
would be the 12th. Row 3 is therefore 14 and 19.

5 Continuous integration
========================

``.ci/run`` in clean clones with a bare ``PATH`` and an empty home
folder: exit 0 after 1,337 seconds at 1ff70eb, and after 1,145 seconds
at f3ec42a, whose code is that of the later commits.

6 Left open
===========

- The defect of section 3 is not mended.
- The comment on the flush handshake in ``rtl/ros_ingress.sv`` still
  says that the read side never discards a new beat. The RTL is left as
  the signed release 3.1 database was built from.
- Not simulated: row 3 with resets longer than 1 ns over the minimum, a
  held header together with a second reset, resets while the decoder
  takes a stream of beats, and late-resolving synchronizers.
