/^  PIN scan_in\[0\]$/,/^  END scan_in\[0\]$/s/RECT  0 /RECT  5 /
