Reference model
===============

The reference model (``model/nevara_model.py``) computes the display stream that Nevara-WRP must produce for one display frame. It follows the rules of the Nevara-WRP specification, section Arithmetic, in integer arithmetic only, so its words are the words the RTL must put on ``disp_tdata``. It uses the Python 3 standard library and nothing else.

What the model computes
-----------------------

For every span of every active line the model does what span bounding and the lanes do:

- It blends the far and near coefficients at ``w_a`` and ``w_b`` and evaluates ``v_fx`` at both ends of the span. A point with ``D <= 0`` makes the span a fill span. Otherwise it gives ``first`` and ``last``, and ``first`` is raised to ``last - 30`` when the rows are more than 30 apart, as at release.
- It blends at ``w_c`` and, for each pixel, evaluates ``N_u``, ``N_v`` and ``D``, takes the reciprocal ``r = floor(2^47 / m)`` and forms ``u_fx`` and ``v_fx``.
- It applies the inside test, clamps the two rows to the frame and then to ``[first, last]``, and filters luma and chroma with the column clamps of the specification.
- It packs two pixels into each display word, even pixel in bits 15:0.

Every sum is checked against its stated width (34 bits for a blended coefficient, 48 bits for ``N_u``, ``N_v`` and ``D``), and the model stops with an error rather than wrap. The line floor is computed as well, although it does not change any pixel. Note that ``r`` reaches both ends of ``[2^23, 2^24]``: ``r = 2^24`` at ``m = 2^23`` and ``r = 2^23`` at ``m = 2^24 - 1``.

The expected frame assumes that every span arrives in time, that no row is bad and that the display frame is bound to camera frame ``f``. A set of bad rows can be passed to the model for runs that need one. The model cannot hold the retirement rule (specification, section Retirement), which decides the rows that the ring still holds when a span is checked, because that depends on camera and raster timing. The stale-frame rule of the specification (section Raster stop and stale frames) is outside the model as well, since the model has no raster or camera timing. The testbench gives the fill of a stale frame itself.

The camera image is the pattern that the testbench drives, for camera frame ``f``, row ``r`` and column ``c``:

.. code-block:: text

   Y(f, r, c) = (3c + 7r + 11f + ((c >> 4) xor (r << 2))) mod 256
   C(f, r, c) = (4c + r + 5f) mod 256               for even c (Cb)
   C(f, r, c) = (2c + 9r + 17f + 64) mod 256        for odd c (Cr)

Camera frames are counted from 0 at the first ``cam_tuser`` after the testbench starts. Pixel ``i`` of a camera beat sits in bits ``16i+15:16i`` with Y in the low byte.

A helper converts a real 3x3 homography (display to camera) into the nine raw coefficients. It normalises the matrix to ``c_d = 1.0``, scales each entry by its LSB weight and rounds to the nearest integer.

Case files
----------

``model/make_cases.py`` builds each case from real homographies, runs the model and writes ``tests/cases/<name>.hex``. The file starts with a comment line saying that it is generated, followed by one 32-bit hex word per line:

================  ==========================================================
Index             Content
================  ==========================================================
0                 magic ``0x4E575243``
1                 ``ACTIVE`` register value
2                 ``TOTAL`` register value
3                 ``CAM_ROWS``
4                 ``FILL``
5 to 13           far-plane coefficients, ``a_x`` to ``c_d``
14 to 22          near-plane coefficients, same order
23                camera frame ``f``
24                ``NR``, region rows (``ACTIVE_LINES`` / 16)
25                ``S``, spans per line (``ACTIVE_WIDTH`` / 64)
26 to 26+NR*S-1   depth words, region row major, ``w_a`` in bits 15:0
then              expected display words, line major
================  ==========================================================

Every case uses ``CAM_ROWS`` 40 and ``FILL`` 0x808010. The standard frame is 256 x 32 active pixels (four spans by two region rows) in a raster of 1,000 x 36, so a display line of 500 pixel clocks at 240 MHz (2.08 us) is longer than a camera row at full rate (384 beats at 400 MHz, 0.96 us). The warps are built as a camera matrix times a rotation times the inverse display matrix, with a focal length of 1,000 pixels unless stated. The near plane is the far plane shifted in camera pixels.

============  ========  =  ===========================================================================
Case          Active    f  Warp and depth
============  ========  =  ===========================================================================
warp_scale    256 x 32  0  scale 0.85 x 0.75, centre at (700.4, 19.3), pitch 0.03 and yaw 0.04 degrees,
                           near shift (6.0, 1.0), ``w_a = w_b = 12,288`` in every region
warp_small    128 x 16  0  scale 1.0, centre at (703.75, 12.1), near shift (3.0, 0.5), weight 0, raster
                           1,000 x 20
warp_roll     256 x 32  0  scale 0.9, centre at (760.6, 19.4), roll 1.2, pitch 0.2 and yaw -0.3 degrees,
                           near shift (9.5, 2.25). Region row 0 is far, far, near, near and region row 1
                           is near, (0, 65,535), (65,535, 0), far
warp_edges    256 x 32  0  scale 1.02 x 1.4, ``u = 1340.3 + 1.02x`` and ``v = 1.4y - 2.3`` at zero roll,
                           roll 0.3 degrees. The near plane is the far plane's raw coefficients times
                           -0.5. Region (1, 1) has weights (0, 65,535), every other region is far
warp_pose_a   256 x 32  0  scale 0.85, focal length 900, centre at (768.2, 16.6), near shift (5.0, 1.5),
                           region ``k`` has ``w_a = 0x2000 + 0x1000k`` and ``w_b = 0x4000 + 0x800k``
warp_pose_b   256 x 32  1  as warp_pose_a, with roll 0.3, pitch -0.55 and yaw 0.2 degrees
warp_near_    256 x 32  3  far plane at scale 0.9 x 0.75, centre at (760.0, 33.5), roll 0.3 degrees. The near
under_far                  plane's denominator changes sign between lines 15 and 16, so it maps only
                           lines 16 to 31, to rows 9 to 21. Region row 0 is far and region row 1 near
============  ========  =  ===========================================================================

In warp_edges the columns pass 1,535 from about ``x = 192``. Lines 0 and 1 and part of line 2 lie above row 0, and part of line 30 and all of line 31 lie below row 39. Region (1, 1) has ``D < 0`` at ``w_b``, but its blend at ``w_c`` maps like the far plane and lands inside the camera frame. It must still be shown as fill, so an RTL that ignores the fill-span rule will show real pixels there.

Every case keeps a span's rows at most 5 apart, so the ring never limits them. The figures below were printed by ``make cases``:

============  ==============  ==========  ==========  ==========  ==========
Case          Fill pixels     Fill spans  First row   Last row    Max spread
============  ==============  ==========  ==========  ==========  ==========
warp_scale    0 of 8,192      0 of 128    7 to 30     8 to 31     1
warp_small    0 of 2,048      0 of 32     4 to 19     5 to 20     1
warp_roll     11 of 8,192     0 of 128    0 to 31     1 to 34     5
warp_edges    3,667 of 8,192  16 of 128   0 to 39     0 to 39     2
warp_pose_a   0 of 8,192      0 of 128    3 to 30     4 to 31     2
warp_pose_b   0 of 8,192      0 of 128    10 to 38    11 to 39    2
warp_near_    0 of 8,192      0 of 128    9 to 33     12 to 34    3
under_far
============  ==============  ==========  ==========  ==========  ==========

The pose change between warp_pose_a and warp_pose_b moves the display centre from camera row 16.17 to row 23.53, a shift of 7.36 rows.

Regenerating the cases
----------------------

The cases are regenerated with ``make cases`` (or ``python3 model/make_cases.py``, optionally followed by case names). The files are committed with the generator and must not be edited by hand. A change to the model or to a case builder is committed together with the regenerated files.

Self-checks
-----------

``python3 model/test_model.py`` runs the model's own checks and exits with a non-zero status on any failure:

- the reciprocal at ``m = 2^23``, ``2^24 - 2`` and ``2^24 - 1``, and the leading-one position
- an identity homography, which must give ``u_fx = 256x`` and ``v_fx = 256y`` exactly
- ``u_fx`` and ``v_fx`` against exact rational division for random coefficients (within 2 LSB, inside 8,192 pixels)
- blend rounding, the column clamps at the right edge, the row clamps, the spread clamp, a fill span and the line floor
- a bilinear luma, Cb and Cr example worked by hand
- every committed case file against a fresh run of the model, and the coverage that warp_edges claims (column 1,535, row 39 and a fill span whose lanes would be inside)
- what warp_near_under_far claims: the near plane behind every line end of region row 0, region row 1 below every line floor of region row 0 but no row 31 or more below the frame's last row, no fill span and spans within the 30-row limit

The checks were seen to fail on a wrong expectation (``r = 2^23 + 1`` at ``m = 2^24 - 1``) and on a case file with one word changed.

Open points
-----------

- The specification does not say what the line floor takes from an end point with ``D <= 0``. The model skips such a point and returns no floor when all four have ``D <= 0``.
- The specification does not bound the width of ``u_fx`` and ``v_fx``. Far outside the camera frame they grow without limit in the model, so the RTL must reach the same inside decision for any value it cannot hold.
- The model is checked against itself, against exact division and against hand-worked examples. The RTL meets it only through the case files: the testbench compares the display words of the frames bound to a case file's camera frame with that file (see Verification), so the model's arithmetic outside those cases is not compared with the RTL.
