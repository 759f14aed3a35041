# Shared by the bad-input scripts that run whole checks: count a case as
# caught only if its check failed and printed the expected line. The caller
# sets label, work (the folder of the cases' logs) and caught.
expect() {
  local name=$1 status=$2 pattern=$3
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
    echo "$label: $name caught"
    caught=$((caught + 1))
  else
    echo "$label: $name NOT caught (exit $status), see $work/$name.log"
  fi
}
