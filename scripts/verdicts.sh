#!/bin/sh
# verdicts.sh SUMMARY COUNT: exit 0 only when SUMMARY holds exactly COUNT
# CHECK lines and the verdict field (the third) of each is PASS
summary=$1
expected=$2

if [ ! -f "$summary" ]; then
  echo "verdicts: no summary $summary"
  exit 1
fi

awk -v expected="$expected" '
  $1 == "CHECK" {
    total++
    if ($3 == "PASS") {
      passed++
    } else {
      print "verdicts: " $2 " " $3
    }
  }
  END {
    printf "verdicts: %d of %d checks passed, %d CHECK lines\n", passed, expected, total
    if (total != expected || passed != expected) {
      exit 1
    }
  }
' "$summary"
