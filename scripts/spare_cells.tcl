# Spare cells

# Every spare instance's name begins with this prefix, which alone keeps spares out of the
# repeaters, the hold buffers and the scan rule.
set spare_prefix spare_

proc is_spare {name} {
  return [string match "${::spare_prefix}*" [string map {\\ ""} $name]]
}
