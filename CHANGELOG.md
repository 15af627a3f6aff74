# Changelog

## Unreleased

No release is made yet. Release 1.0 is to be the final layout below once
the shift variant, the project's own layout checks, the hand-off views and
`signoff run --release` have passed on it.

- RTL frozen at `df82adc`; LANES = 2 (98,293 synthesized cells).
- Layout: run r10 from the floorplan (runs/r10.rst) and its ECO on the
  routed database (runs/r10-eco.rst): 22 buffers on five nets over the
  slew limit and 8 hold buffers, routed clean.
- Sign-off: `make signoff` from a clean checkout of `688d094`
  (runs/signoff-r10-eco.rst) gave SIGNOFF PASS in the functional variant.
