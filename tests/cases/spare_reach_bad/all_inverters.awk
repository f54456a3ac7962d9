# Every spare inverter of a DEF marked as used, so that no free inverter is left
$1 == "-" && $2 ~ /^spare_[0-9]+_inv_[0-9]+$/ { print $2, "taken" }
