Release 1.3.1 run
=================

This record holds the run of ``make signoff THREADS=8`` in a fresh clone of the
release commit of 1.3.1, which builds 1.3, then the metal-only ECO 1.3.1 on it, and
signs off the four configurations with ``--release`` in three lanes side by side.
The run had not ended when this file was written; its result follows in a later
commit.
