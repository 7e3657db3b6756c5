$pin = $1 if /^\s*pin\("([^"]*)"\)/;
$arc = $1 if /timing_type : (\w+);/;
s/(-?\d+(?:\.\d+)?)/$1 - 20/ge if $pin eq "req_valid" && $arc eq "setup_rising" && /^\s*(values\()?"/;
