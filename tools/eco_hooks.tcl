# Layout tool hooks for the timing ECO

# Return the worst slack of one side (max or min) at a corner, in ps.
proc corner_worst_slack {corner side} {
  return [worst_slack -$side -corner $corner]
}

# Return the total negative slack of one side at a corner, in ps.
proc corner_negative_slack {corner side} {
  return [total_negative_slack -$side -corner $corner]
}

# Tell whether detailed routing stopped at a pin without an access point.
proc route_stopped_at_pin_access {message} {
  return [string match *DRT-1231* $message]
}
