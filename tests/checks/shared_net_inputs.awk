# View log of the SS view of release 1.0, whose gates with two inputs on one
# net were timed as switching together: in_data[35] setup and hold arcs
# 13.46 and 15.17 ps above the flat timing
$1 == "PORT" && $3 == "in_data[35]" && $4 == "setup" { $5 = sprintf("%.2f", $5 + 13.46) }
$1 == "PORT" && $3 == "in_data[35]" && $4 == "hold" { $5 = sprintf("%.2f", $5 + 15.17) }
{ print }
