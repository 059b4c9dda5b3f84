Floorplan check on bad inputs
=============================

``scripts/check_floorplan.py`` was run on copies of the RTL's placed DEF
with one fault planted in each, to see that it fails. Each copy was made
under ``build/flow/bad/``.

One bank turned the wrong way (``u_queue.g_bank[3]`` from N to FN)::

    FAIL placed: south bank row of 8, facing pairs FN/N, flush with the core edge:
        u_queue.g_bank\[3\].u_bank.u_macro is FN, planned N
    48 passed, 1 failed

The ``map_req`` pin moved to the west edge::

    FAIL placed: 346 signal pins on their planned edges, clk_fab and clk_line mid-edge:
        map_req at (0.02, 169.93) is off the east edge
    48 passed, 1 failed

One inverter moved into the keep-out (on the stand-in's DEF)::

    FAIL placed: no cell in the keep-out (1, such as _40616_)
    48 passed, 1 failed

Each run ended with exit code 1, and the unchanged DEF passes all 49 checks.
The chain checks were seen to fail on the real fault that they were written
for (chains broken by repair, recorded with the first flow runs), not on a
planted one.
