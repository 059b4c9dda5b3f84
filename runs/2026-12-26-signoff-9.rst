Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` was started in a clean clone
of commit fd4abc5, which holds run signoff-8's figures in
``runs/signoff.csv`` and release 1.2's two misses in ``tb/pending`` (4,080
hold cells against 4,000, and 188.964 mW against 188.95 mW). The release bars
allow nothing open, so the run cannot sign release 1.2 off. It was made to
show the bars' verdict on the layout.

Its result is not recorded here yet: the run had not ended when this record
was written.
