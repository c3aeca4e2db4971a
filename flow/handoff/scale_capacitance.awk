# Every capacitance of a SPEF, each net's total and each entry of its
# *CAP section, grounded or coupled, times scale.
/^\*D_NET / {
  $3 = sprintf("%.6g", $3 * scale)
}
/^\*[A-Z]/ {
  in_cap = ($1 == "*CAP")
}
in_cap && /^[0-9]/ {
  $NF = sprintf("%.6g", $NF * scale)
}
{
  print
}
