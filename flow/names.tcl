source $::env(BLOCK_SETUP)

# A released instance name, such as u_ctrl_dsp, as a regular expression anchored behind the block's prefix.
# A flat name divides its levels by a dot, an escaped dot or a slash, depending on the reader.
proc released_name {pattern} {
  return "^[string map [list . {\\?[./]}] $::instance_prefix]$pattern"
}
