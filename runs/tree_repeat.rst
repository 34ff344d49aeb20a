Repeatable clock-tree stage
===========================

The clock-tree stage (``make cts``) runs ``openroad -no_init -no_splash -exit
-threads 8 flow/cts.tcl`` on ``7_dpl.odb`` and writes ``8_cts.odb``. Of three
clean builds of release 1.1 (f2e7805), two wrote the same ``8_cts.odb`` and
one wrote a database in which cell ``_77755_`` is flipped (MY in place of
R0). Every earlier database of the three builds was byte-identical, and the
three stage logs differ only in the lines of ``optimize_mirroring``, the
command after the last ``detailed_placement``.

=========  ==========================  =============================  ========
build      ``8_cts.odb`` (md5)         log                            time
=========  ==========================  =============================  ========
rel11      46943fed...                 ``Mirrored 17648 instances``   214.1 s
rel11c     408db6cd...                 ``Mirrored 17649 instances``   229.2 s
rel11d     46943fed...                 ``Mirrored 17648 instances``   213.8 s
=========  ==========================  =============================  ========

The HPWL line after mirroring also differs (278605.1 um against 278604.9 um).
An instance dump of the two databases (name, master, location, orientation
and status of all 62,283 instances) differs in one line only::

  < _77755_ OA21x2_ASAP7_75t_L 73440 44820 R0 PLACED
  > _77755_ OA21x2_ASAP7_75t_L 73440 44820 MY PLACED

Cause
-----

There is no OpenROAD source on the machine. We read the pass from the
disassembly of the installed binary (version 26Q2, ``dpl::OptimizeMirroring``).

- Every net goes into an ``std::unordered_map`` keyed by its ``dbNet``
  pointer, with its term box.
- The map's entries are sorted by box HPWL, largest first, with
  ``std::sort``. Nets of equal HPWL keep no defined order, so they come in
  the order of the hash table, which follows the nets' addresses modulo the
  bucket count.
- Walking the sorted nets, every movable core cell with a pin on the edge of
  a box becomes a candidate, once.
- The candidates are flipped about the Y axis one at a time, and a flip is
  kept when the cell's nets are no longer than before. Equal counts as a
  gain.

The result therefore depends on the order of the candidates, and that order
depends on where the nets sit in memory. ``_77755_`` enters the list through
net ``_31640_``, and its neighbour ``_76238_`` through net ``_31641_``. Both
boxes measure 727 dbu (0.727 um), so their order is set by the hash table.
A small script flipped ``_77755_`` on the pre-mirroring database and summed
the box HPWL of the nets on its pins, as the pass does (dbu):

=================================  =========  =======
state when ``_77755_`` is tried    as placed  flipped
=================================  =========  =======
pre-mirroring database             14855      14859
``_76236_`` flipped                14768      14772
``_76236_`` and ``_76238_``        14768      14610
=================================  =========  =======

``_76236_`` is tried earlier in either order, through a 3287 dbu net. When
``_31640_`` comes first the flip of ``_77755_`` costs 4 dbu and is undone.
When ``_31641_`` comes first ``_76238_`` is flipped before it and the flip
of ``_77755_`` then saves 158 dbu. ``_76236_`` and ``_76238_`` are flipped
(MX to R180) in both released databases.

The 56,703 nets in the table pages made when ``7_dpl.odb`` is read lie at the
same offsets from each other in all four stage runs with an address dump. The other 2,206 nets sit in pages
added later, as the stage makes nets for gate copies, balance buffers, leaves
and repair and hold buffers. Those pages go wherever the heap has room at the
time, and their offsets differed in each pair of runs that we compared (p1
and p2, q1 and q2, p1 and q1). Their nets share buckets with the loaded
ones, so the order of tied nets changes with them.

We checked this with a small C++ program that fills an ``unordered_map`` with
the dumped addresses in ``getNets()`` order and sorts it as the tool does. For
each of the seven runs with an address dump it put ``_31641_`` first exactly
when the run mirrored 17649 cells.

Evidence
--------

All runs start from the release ``7_dpl.odb`` (639c835a...) at 8 threads, with
the variables that the Makefile exports. They were started by a wrapper
script with the Makefile's command line, not by make. The probe runs save
``8_premirror.odb`` and dump the net addresses just before
``optimize_mirroring``, and otherwise run the stage unchanged.

===========  =============  =========  ==============  ========  ============  =======
run          script         ASLR       pre-mirroring   mirrored  ``8_cts``     time
===========  =============  =========  ==============  ========  ============  =======
full1        cts.tcl        on         (not saved)     17648     46943fed...   205.2 s
pre1         cut copy       on         ec67e90f...     17648     (not made)    191.3 s
p1           probe          on         ec67e90f...     17649     408db6cd...   201.2 s
p2           probe          on         ec67e90f...     17649     408db6cd...   200.7 s
r1           cts.tcl        off        (not saved)     17649     408db6cd...   207.4 s
r2           cts.tcl        off        (not saved)     17649     408db6cd...   207.5 s
q1           probe          off        ec67e90f...     17648     46943fed...   195.6 s
q2           probe          off        ec67e90f...     17649     408db6cd...   195.5 s
===========  =============  =========  ==============  ========  ============  =======

Peak memory was 1.41 to 1.42 GB in every run. ASLR is address space layout
randomization, and off means the stage ran under ``setarch -R``.
q2 ran in a build folder with a longer name than q1. The pre-mirroring
database was the same in all five runs that saved it, and every ``8_cts.odb``
is one of the two released ones.

Mirroring alone was repeated on ``8_premirror.odb`` in a fresh process
(``load_checkpoint``, ``optimize_mirroring``, ``save_checkpoint``, about 5 s
each).

=====================================================  ====  ========  ============
setting                                                runs  mirrored  database
=====================================================  ====  ========  ============
ASLR on, 8 threads                                     20    17649     96163672...
ASLR on, 1 thread                                      5     17649     96163672...
ASLR off, 1 thread                                     5     17649     96163672...
ASLR off, 8 threads                                    5     17649     96163672...
``glibc.malloc.mmap_threshold=65536``                  2     17649     96163672...
``glibc.malloc.top_pad=1048576``                       2     17649     96163672...
``glibc.malloc.arena_max=1``                           2     17649     96163672...
``glibc.malloc.tcache_count=0``                        2     17648     882c3554...
``glibc.malloc.mmap_threshold=4096``                   2     17648     882c3554...
=====================================================  ====  ========  ============

In a fresh process the loaded nets keep their relative layout, so neither
the thread count nor address randomization changes the result. A different
allocator setting moves the nets and changes it. 882c3554... is also the
database that pre1 saved right after mirroring inside the stage.

Turning off address randomization does not make the stage repeatable. r1
and r2 agreed with each other, but q1 and q2 did not, and three of the four
runs with ASLR off gave the database that differs from the release.

Fix
---

``flow/mirror.tcl`` holds ``mirror_cells``, the same greedy pass written in
Tcl on the database. It uses the same net boxes (``getTermBBox``), leaves out
the same nets (supply, special, over 100 pins), picks the same candidates and
keeps a flip under the same rule. Nets of equal HPWL stay in net id order,
since ``getNets`` returns them in that order and ``lsort`` is stable.
``flow/cts.tcl`` and ``flow/detail.tcl`` call it in place of
``optimize_mirroring``, and the Makefile adds the file to the digests of both
stages. No other flow or ECO script calls ``optimize_mirroring``.

We checked the pass against the tool first. Given the visiting order that
the C++ program derived from a run's addresses, ``mirror_cells`` wrote the
same database as ``optimize_mirroring`` in that run, byte for byte, for both
outcomes (96163672... and 882c3554...). In its own order it writes
882c3554..., the release outcome, in about 6 s.

============  ==========================  ============  ========  ============
run           stage                       database      time      peak memory
============  ==========================  ============  ========  ============
f3            tree, ``mirror_cells``      46943fed...   215.5 s   1.57 GB
f4            tree, ``mirror_cells``      46943fed...   210.9 s   1.57 GB
f5            tree, ``mirror_cells``      46943fed...   210.9 s   1.57 GB
d1            detail, ``mirror_cells``    639c835a...   34.2 s    0.88 GB
d2            detail, ``mirror_cells``    639c835a...   33.6 s    0.88 GB
d3            detail, ``mirror_cells``    639c835a...   31.2 s    0.88 GB
============  ==========================  ============  ========  ============

Every tree run wrote the release ``8_cts.odb`` (46943fed...) and every detail
run the release ``7_dpl.odb`` (639c835a...). Two earlier tree runs (f1 and
f2, 224 s each), with a draft that did not free the box objects, also wrote
46943fed... at 1.82 GB peak. Apart from the mirroring lines and the time, the
stage log, ``8_cts.txt`` and the clock-gate, leaf and SRAM-clock reports of f3
are identical to those of rel11d. The pass in Tcl takes about 6 s and adds
0.15 GB of peak memory to the tree stage and 0.18 GB to the detail stage.

With the release databases unchanged, make reruns the two stages once after
the change and nothing after them. The log now reads ``Mirrored 17648 of
56700 candidate cells`` and no longer gives the HPWL before and after.

Not checked
-----------

- The stages before detailed placement were not rebuilt. Their outputs were
  byte-identical in the three release builds, and our runs start from them.
- The changed Makefile was not run through make. The runs used the same
  command line and variables from a wrapper script.
- Stages after the tree were not rerun, since ``8_cts.odb`` is unchanged.
- Thread counts other than 8 were not tried for whole stage runs.
- The detail stage with ``optimize_mirroring`` was not repeated here. It
  makes nets before mirroring, so it is open to the same fault, although its
  database was the same in the three release builds.
- The candidate filter on master type and placement status was read from
  the binary. It matches the tool on this design, and cell kinds that the
  design lacks were not exercised.
- The other repair commands were not examined for an order set by addresses.
  No other command changed between runs that we observed.
