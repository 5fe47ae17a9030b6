Release run of 1.2
==================

All four configurations run from a clean clone of commit ``RELCOMMIT``, which holds route_8's record, in a
folder beside the checkout, by ``make signoff SIGNOFF_FLAGS=--release``. The build folder was a copy of
route_8's, whose stages the make found up to date, so it ran the sign-off of 1.1 at both levels, wrote the
ECO'd views again, ran the sign-off of the ECO at both levels with the release bars, every own script on
the ECO'd design and the hand-off. RESULT_LINE

Sign-off
--------

::

SIGNOFF_LINES

FIGURE_TABLE

Own scripts on the ECO'd design
-------------------------------

SCRIPTS

What was not run
----------------

NOT_RUN
