unit-01: the unit benches with the readback checks, through make unit
=====================================================================

Design review row Q4 listed a test gap: no test read the channel store back while the equalizer
used it, or after a restart inside RECIP. The back-end bench now checks every readback against a
twin of the equalizer and against the store in the cycle of the read, and its mode ``readback``
sends requests through every phase and restarts twice inside RECIP (verification chapter, Unit
benches). The runners take ``--jobs``, and ``make unit`` runs all three benches with their
faults, in CI and in ``make signoff``.

``make unit`` on commit ``410c76d`` (the RTL of release 1.2), eight cores, from an empty build
folder, took 4 min 32 s::

    22 passed, 0 failed                      (tests/unit/front/run.py --jobs 8)
    66 passed, 0 failed                      (tests/unit/back/run.py --jobs 8)
    == tb_cmd: pass
    == tb_mbist: pass

Every one of the 54 faults of the three fault lists was caught, the 15 new faults of the readback
checks among them. The runners' logs at ``--jobs 1`` and ``--jobs 8`` were the same line for line.

Mode ``readback``, seed 7::

    tb_back: restart inside RECIP of estimate 0 (packet 0, legacy) at bin 40: Hs new below 40, Gr below 39, Gi below 38, estimates valid 0
    tb_back: restart inside RECIP of estimate 2 (packet 1, HT) at bin 41: Hs new below 41, Gr below 40, Gi below 39, estimates valid 1
    tb_back: 11047 readbacks checked at the store port, 803 held off by the equalizer, 77 words written while waiting, 51 written after their read, 965 after a restart
    tb_back: readback in FILL: 43 requested, 42 read, longest wait 131 cycles
    tb_back: readback in FIT: 55 requested, 48 read, longest wait 126 cycles
    tb_back: readback in EQUALIZE: 321 requested, 321 read, longest wait 113 cycles
    tb_back: readback in RECIP: 1669 requested, 1670 read, longest wait 5 cycles

================================  ==============  ==============
Item                              Before          After
================================  ==============  ==============
Back-end checks (runs, faults)    50              66
Readbacks checked, whole bench    256 a run       11,047 in run readback
Back-end runner, eight cores      434 s (serial)  191 s
Front-end runner, eight cores     102 s (serial)  39 s
================================  ==============  ==============

The tests found no fault in the RTL. The store is free in the first cycle of FILL and after the DC
bin's last read, and 42 readbacks were served there, in cycles that the twin also left free.

Not checked: READ_STORE through the command handler during a packet, and its INVALID answer while
the estimates are invalid, are left to the top-level bench, which reads the store between
packets. Restarts in other phases than RECIP, readback with stalls or a BIST, and whether a
readback takes the first free cycle were not tested. The twin runs the same RTL, so a fault that
acts the same without a request shows only through the answer checks.
