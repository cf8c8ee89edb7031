Runs
====

``runs.csv`` holds one row for each run that decided something. Slack and
hold are at the slow and fast corners respectively, in ps, from the flow's own
report at placement and global route and from the sign-off command once a
level is routed. A run that lays a level out again without sign-off gives
the flow's own figures at the final stage, and its stage says whether the
routed results came out unchanged. ``drc`` counts the sign-off deck's markers
outside the rules that stock blocks also break. Cell area excludes fill, taps
and macros.
Each run has a record beside this file, and its pictures are in
``pictures/``.
