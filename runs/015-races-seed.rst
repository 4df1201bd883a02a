Races run at Verilator seed 0
=============================

``signoff`` runs the bench with ``+verilator+seed+1``, and every run passes
there. Without a seed argument, which Verilator runs as its fixed default
seed 0 (it refuses ``+verilator+seed+0``), the ``races`` run failed on the
count of injected single errors. This record traces the missing error,
finds that the design does what the specification says, and changes the
run's injections. The RTL is unchanged (``0af782e``).

.. code-block:: text

    [168543 ns] races: scrubber at interval 0 with single errors injected
    [209443 ns] races: 24 single errors injected: ECC_SBE 23, SCRUB_SBE 0, 788 words scrubbed
    BENCH FAIL races: 24 single errors injected but only 23 found (at 209443 ns, cycle 20944)

Cause
-----

A scratch build, not committed, bound a monitor to every bank that printed
each selected read, write and side write with its tag and injection mask,
and each response with its error flags. Of the 24 injections, 23 were
flagged by the first read of their word. The other went to codeword bit 71
(meta bit 7) of bank 3 at cell 4, on a write from receive lane 3 (tag 3).
The queue manager (tag 8) then made the side write of the next-packet
field, and transmit lane 1 (tag 5) read the word without an error:

.. code-block:: text

    t=195135000 bank=3 sel W tag=3 addr=4 inj=1 mask=00800000000000000000 meta=80
    t=196705000 bank=3 sel S tag=8 addr=4 inj=0 meta=10
    t=197355000 bank=3 sel R tag=5 addr=4 inj=0 meta=00
    t=197395000 bank=3 rsp tag=5 addr=4 sbe=0 dbe=0

Cell 4 was the first cell of a packet, and the meta byte of bank 3 holds
the next-packet length and cell of copy A. The side write stores the whole
meta byte, with a check byte formed from the lane's echoed one and the
known old meta. The flipped bit was therefore replaced, and the word was a
clean codeword before anything read it. No counter could see the error.

The specification states this outcome in its section on the side write of
the next-packet field: a single error in the data bits of such a word
stays correctable, and an error in its old meta or check bits is
overwritten. The design meets it. The run's expectation, that every
injected error is found, was wrong for the meta and check bytes of banks 2
to 7, which are the banks that take side writes.

Seeds 19 and 60 failed the same way (bank 6 bit 68 and bank 2 bit 68, each
side-written before its first read). Over seeds 0 to 99 the monitor sorted
2,393 injections by the first access to their word: 2,368 were flagged by
a read, and 25 met a side write first. Of those, 22 were in data bits and
were flagged later, and the three meta-bit errors are the three failures.
No injected word was overwritten by a whole write or left unread.

Fix
---

The run now injects into any bit of banks 0 and 1, which take no side
writes, and into the 64 data bits of banks 2 to 7. The count stays exact.
The random draws keep their order, so traffic, injection times and banks
are the same at every seed, and only bit positions in banks 2 to 7 move.

A first attempt kept the draw and subtracted the meta-bit injections of
banks 2 to 7 from the expected count. It let the broken copy below pass at
seed 1 (26 injected, 4 subtracted, 24 found), so it was dropped.

The count was seen to fail on ``tests/cases/bench/bank7_errors_uncounted.sh``,
a copy of the RTL whose error capture loop in ``ftm_regs`` stops one bank
short, built and run with ``tests/protocol/run.sh BROKEN_RTL_DIR OUT_DIR
races``. It failed at seeds 0 to 20 as well.

.. code-block:: text

    bank7_errors_uncounted: 1 line changed in build/cases/bank7/rtl/ftm_regs.sv
    BENCH FAIL races: 26 single errors injected but only 24 found (at 210183 ns, cycle 21018)

Results
-------

Each run took one thread. Seed 0 means no seed argument, and a run
repeated with the same seed printed the same log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Before (``30a7dfc``)
     - After (``aee9083``)
   * - ``races``, seeds 0 to 99
     - 97 passed, 0, 19 and 60 failed
     - 100 passed, every error found (2,393)
   * - The other nine runs, seeds 0 to 20
     - 189 passed
     - 189 passed, logs unchanged
   * - ``signoff run ... --only design,bench`` (seed 1)
     - PASS, ``races`` found 26 of 26
     - PASS, ``races`` found 26 of 26
   * - ``signoff run ... --only mutants -j 2``
     - PASS, survivors 4, 31, 91 and 104 (runs/013)
     - PASS in 1,529 s, the same four survivors

Not checked
-----------

Meta and check errors in banks 2 to 7 are no longer injected under
scrubber traffic. The ``ecc`` run still injects meta errors into the side
writes of banks 3 and 6, with the scrubber off. Gate-level simulation and
coverage were not run again.

The bank echoes the check byte as written, injection included, so an
injected check-bit error in a first cell survives a later side write in
this design, while the specification says that an error in the old check
bits is overwritten. Both agree for an upset that arrives after the write,
whose echo carries the clean byte. The run no longer depends on either.
