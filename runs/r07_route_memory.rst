Detailed routing beside another run
===================================

R07 restarted R06 from its clock-tree database with the global-route
hook fixed, on 6 threads, while the R08 build from a clean checkout ran
beside it on 8. The hook now reports timing and the slow corner's clock
latency and skew with the tool's own commands, in place of the clock walk
that hung at the fast corner, and the stage wrote its database.

Global routing ended with no overflow:

.. code-block:: text

    Total          4919758        868312           17.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 624701 um

Detailed routing took 21 minutes for its first pass, which left 11,492
violations, and was then ended by the kernel in the second pass::

    Out of memory: Killed process 21439 (openroad.bin) total-vm:29158416kB, anon-rss:28554428kB
    Command terminated by signal 9

Each detailed route of this block peaks near 28.5 GB, and the machine has
47 GB, so two cannot run together. From here on one detailed route runs
at a time. R07 produced no routed database. Its global-route figures
equal those of R08, which ran the same scripts from the same placement.
