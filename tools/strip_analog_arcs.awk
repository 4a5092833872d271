# ============================================================================
# strip_analog_arcs.awk : drop timing groups of the analog pad
# ============================================================================

/^ *cell *\(/ {
  analog = ($0 ~ /sg13g2_IOPadAnalog/)
}

analog && /^ *timing *\( *\)/ {
  skipping = 1
  depth = 0
}

skipping {
  opened = gsub(/\{/, "{")
  closed = gsub(/\}/, "}")
  depth += opened - closed
  if (depth <= 0 && opened + closed > 0) {
    skipping = 0
  }
  next
}

{
  print
}
