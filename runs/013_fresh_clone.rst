Fresh-clone rebuild of the release commit
=========================================

Run 013 repeats the release build from a fresh clone of commit 57c3755 into
an empty build folder, with ``make handoff`` at eight threads, on a machine
that held none of run 012's files. It checks that ``make`` alone gives run
012's databases and figures.

Stages
------

=====================  ==============  ==================================
stage                  finished (UTC)  result
=====================  ==============  ==================================
synthesis              12:21           \-
floorplan and grid     12:21           \-
global placement       12:29           \-
detailed placement     12:31           \-
=====================  ==============  ==================================

The build was still running when this record was written. Later stages are
added as they finish.
