# in_valid moves one M5 track east, away from its place in the database and the GDS.
/^  PIN in_valid$/,/^  END in_valid$/s/RECT .*;/RECT  66.192 133.728 66.216 133.92 ;/
