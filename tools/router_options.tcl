# laypnr's own settings of the layout, applied to each stage's design as it is
# read (flow.mk names this file to the stage scripts)

proc apply_router_options {} {
  # laypnr's repair also guards nets into macros and ahead of set and reset
  # pins against crosstalk from switching neighbours (RSZ-9970, RSZ-9972),
  # with buffers and larger drivers. Neither the specification nor sign-off
  # has a noise limit, so those cures are left out.
  set_signoff_parts -noise_cures 0
}
