======================
Tag Link Word Details
======================

1 Word Construction
===================

A link word is built from its 2-bit type and 24-bit payload as
``{type, payload, check}``, where the check is the CRC-4 of the 26 bits
``{type, payload}`` with the generator x^4 + x + 1, a zero initial value,
the most significant bit first and no reflection, XORed with 0x5
(Interface, section 3.1). The reference model builds words with
``link.encode_word`` and tests them with ``link.check_ok``.

Worked values are given in the following table. They can be used to check
any other implementation of the check.

========================================  ==========  ==============
Word                                      Payload     30-bit word
========================================  ==========  ==============
IDLE                                      0x139F71    0x0139F715
TRAIN                                     0x3E973B    0x33E973B5
TAG, time 0x0A5F3C                        0x0A5F3C    0x10A5F3C9
MARKER, shot 0, previous count 0          0x000000    0x2000000C
MARKER, shot 4095, previous count 2999    0xFFFBB7    0x2FFFBB72
========================================  ==========  ==============

The check is an affine code, so whether an error pattern is detected does
not depend on the word it hits. Enumeration over every pattern in a
30-bit word gives the results below.

* Every single-bit error is detected (30 of 30).
* Every burst of up to 4 bits is detected.
* Of the 435 two-bit errors, 15 pass. They are exactly the pairs 15 bits
  apart, because x^4 + x + 1 is primitive with period 15.

A single flipped bit therefore always makes its word fail, which the
``corrupt`` fault of the case files relies on.

2 Slip Property
===============

2.1 Statement
-------------

The IDLE and TRAIN payloads are chosen so that a stream of either word
fails its check at every common bit slip of the three lanes. A per-lane
slip or a symbol skew of such a stream can still pass, which is why lock
also needs MARKERs in sequence (Interface, section 3.2).

2.2 Proof by enumeration
------------------------

A receiver whose symbol boundary on one lane is ``k`` bits late takes the
last ``10 - k`` bits of one symbol and the first ``k`` bits of the next.
When every word of the stream is the same, both symbols are equal, so the
received symbol is the sent symbol rotated left by ``k``. A symbol skew
of a constant stream changes nothing at all. The slipped word of a
constant stream is therefore fully described by three rotations of 0 to 9
bits, 1,000 settings in all, and every one of them can be checked.

The enumeration is run with the command below. It exits non-zero when
any common slip of 1 to 9 bits passes.

.. code-block:: sh

   PYTHONPATH=model python3 -m altmodel.link

The results are given in the following table.

=======  ==============  ========================  =========================
Stream   Word            Common slips passing      Per-lane settings passing
=======  ==============  ========================  =========================
IDLE     0x0139F715      0 of 9                    27 of 999
TRAIN    0x33E973B5      0 of 9                    17 of 999
=======  ==============  ========================  =========================

The check of the property was seen to fail on a bad constant. With an
IDLE payload of 0x000002 (``python3 -m altmodel.link idle=0x2``) the
common slip of 6 bits passes, 199 per-lane settings pass, and the command
exits with status 1.

2.3 Streams of mixed words
--------------------------

On a full link the words differ from slot to slot, so a slipped lane
mixes two words and the received word is close to random. About one word
in 16 then passes its check. The command of section 2.2 also slips a
stream of 20,000 random TAG words on each lane by 1 to 9 bits, and
between 0.0599 and 0.0639 of the words pass. A wrong setting is taken as
a candidate only after 32 passing words in a row, which happens with a
probability near 2^-128 per attempt.

3 Word Lock in the Model
========================

The model receives the words of a beam already aligned. It does not model
the bit slip and skew search, the lane delays or the marker timeout.
Those are left to the receiver testbench and to the ``slip`` and
``clock_gap`` faults, which the top-level testbench applies. The
model keeps the word-level part of the lock rules of Interface, section
3.2. A failing word is the one defined in Interface, section 3.1: a word
that fails its check, an IDLE or TRAIN word whose payload is not its own
constant, or, while the beam is locked, a MARKER equal to the word before
it. The states are listed in the following table.

==========  ================================================  ==========================
State       Leaves when                                       Words to the core
==========  ================================================  ==========================
Search      32 words in a row are not failing words           None
Candidate   A failing word (back to Search), or a MARKER      None, except the MARKER
            whose shot number follows the previous MARKER     that completes the lock
Locked      4 failing words in a row (back to Search)         Every TAG and MARKER that
                                                              is not a failing word
==========  ================================================  ==========================

A failing word while locked is dropped and counted in the receiver's
``word_errors``, which stands for ``WORD_ERRORS``, and the next word
delivered carries ``word_fault``. The loss of lock also sets
``word_fault`` on the first word after the beam locks again.

The MARKER that completes the lock is delivered to the core with
``beam_locked`` high. This decides the sum schedule, because the core
shot counter aligns on the first MARKER that follows another of the same
beam. With a link started at shot ``F`` and lock reached during TRAIN,
the counter aligns on shot ``F + 2`` and the first sum opens at shot
``F + 3``.
