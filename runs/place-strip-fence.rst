Placement: fencing the switched strip
=====================================

The strip is an exclusive region holding u_link2, u_link3, their window
macros and their port gates. The first placements broke the fence both ways.

.. code-block:: text

   Error: place.tcl, 16 27431 instances on the wrong side of the strip boundary: _077255_ _077312_ ...
   aon inside strip 11237 ; strip members outside 10402

Three causes were found.

* Flat synthesis gave the gates of links 2 and 3 anonymous names, so the
  floorplan could not put them in the strip by instance path. The links now
  keep their module boundary until mapping, and their gates are renamed
  inside the module, so every gate carries ``u_link2.`` or ``u_link3.``.
* The global placer keeps cells inside a region only when they belong to a
  group with that region. With the strip's members in a group, 221 always-on
  cells remained inside the strip after global placement and no strip cell
  outside.
* The detailed placer, given the group, ran for over 20 minutes without
  finishing. Legalizing each domain on its own (the other cells frozen and
  placement blockages over the rest of the core) took 38 seconds and left
  the strip check and check_placement clean. Always-on buffers that repair
  drops inside the strip are first moved just west of the clamp channel.

A group for the clamp channel made the global placer diverge (GPL-0305), so
the clamps are placed by script in the channel, each at the height of the
net it clamps, and legalized there.
