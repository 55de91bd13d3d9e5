# in_valid's pin 0.92 um east, onto the next track
/^  PIN in_valid$/,/^  END in_valid$/s/RECT  336.88 /RECT  337.80 /
