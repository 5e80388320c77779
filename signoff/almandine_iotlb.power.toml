# Written by scripts/power_sources.py from 3_pdn.def, die 211.464 x 317.250 um.
# Write it again whenever the outline or the M9 straps move.
[power]
sources.VDD = [
  ["M9", 8.420, 17.000],
  ["M9", 8.420, 25.000],
  ["M9", 8.420, 33.000],
  ["M9", 8.420, 67.000],
  ["M9", 8.420, 75.000],
  ["M9", 8.420, 83.000],
  ["M9", 8.420, 117.000],
  ["M9", 8.420, 125.000],
  ["M9", 8.420, 133.000],
  ["M9", 8.420, 167.000],
  ["M9", 8.420, 175.000],
  ["M9", 8.420, 183.000],
  ["M9", 8.420, 217.000],
  ["M9", 8.420, 225.000],
  ["M9", 8.420, 233.000],
  ["M9", 8.420, 267.000],
  ["M9", 8.420, 275.000],
  ["M9", 8.420, 283.000],
  ["M9", 60.206, 17.000],
  ["M9", 60.206, 25.000],
  ["M9", 60.206, 33.000],
  ["M9", 60.206, 67.000],
  ["M9", 60.206, 75.000],
  ["M9", 60.206, 83.000],
  ["M9", 60.206, 117.000],
  ["M9", 60.206, 125.000],
  ["M9", 60.206, 133.000],
  ["M9", 60.206, 167.000],
  ["M9", 60.206, 175.000],
  ["M9", 60.206, 183.000],
  ["M9", 60.206, 217.000],
  ["M9", 60.206, 225.000],
  ["M9", 60.206, 233.000],
  ["M9", 60.206, 267.000],
  ["M9", 60.206, 275.000],
  ["M9", 60.206, 283.000],
  ["M9", 111.992, 17.000],
  ["M9", 111.992, 25.000],
  ["M9", 111.992, 33.000],
  ["M9", 111.992, 67.000],
  ["M9", 111.992, 75.000],
  ["M9", 111.992, 83.000],
  ["M9", 111.992, 117.000],
  ["M9", 111.992, 125.000],
  ["M9", 111.992, 133.000],
  ["M9", 111.992, 167.000],
  ["M9", 111.992, 175.000],
  ["M9", 111.992, 183.000],
  ["M9", 111.992, 217.000],
  ["M9", 111.992, 225.000],
  ["M9", 111.992, 233.000],
  ["M9", 111.992, 267.000],
  ["M9", 111.992, 275.000],
  ["M9", 111.992, 283.000],
  ["M9", 163.778, 17.000],
  ["M9", 163.778, 25.000],
  ["M9", 163.778, 33.000],
  ["M9", 163.778, 67.000],
  ["M9", 163.778, 75.000],
  ["M9", 163.778, 83.000],
  ["M9", 163.778, 117.000],
  ["M9", 163.778, 125.000],
  ["M9", 163.778, 133.000],
  ["M9", 163.778, 167.000],
  ["M9", 163.778, 175.000],
  ["M9", 163.778, 183.000],
  ["M9", 163.778, 217.000],
  ["M9", 163.778, 225.000],
  ["M9", 163.778, 233.000],
  ["M9", 163.778, 267.000],
  ["M9", 163.778, 275.000],
  ["M9", 163.778, 283.000],
]
sources.VSS = [
  ["M9", 11.020, 42.000],
  ["M9", 11.020, 50.000],
  ["M9", 11.020, 58.000],
  ["M9", 11.020, 92.000],
  ["M9", 11.020, 100.000],
  ["M9", 11.020, 108.000],
  ["M9", 11.020, 142.000],
  ["M9", 11.020, 150.000],
  ["M9", 11.020, 158.000],
  ["M9", 11.020, 192.000],
  ["M9", 11.020, 200.000],
  ["M9", 11.020, 208.000],
  ["M9", 11.020, 242.000],
  ["M9", 11.020, 250.000],
  ["M9", 11.020, 258.000],
  ["M9", 11.020, 292.000],
  ["M9", 11.020, 300.000],
  ["M9", 11.020, 308.000],
  ["M9", 62.806, 42.000],
  ["M9", 62.806, 50.000],
  ["M9", 62.806, 58.000],
  ["M9", 62.806, 92.000],
  ["M9", 62.806, 100.000],
  ["M9", 62.806, 108.000],
  ["M9", 62.806, 142.000],
  ["M9", 62.806, 150.000],
  ["M9", 62.806, 158.000],
  ["M9", 62.806, 192.000],
  ["M9", 62.806, 200.000],
  ["M9", 62.806, 208.000],
  ["M9", 62.806, 242.000],
  ["M9", 62.806, 250.000],
  ["M9", 62.806, 258.000],
  ["M9", 62.806, 292.000],
  ["M9", 62.806, 300.000],
  ["M9", 62.806, 308.000],
  ["M9", 114.592, 42.000],
  ["M9", 114.592, 50.000],
  ["M9", 114.592, 58.000],
  ["M9", 114.592, 92.000],
  ["M9", 114.592, 100.000],
  ["M9", 114.592, 108.000],
  ["M9", 114.592, 142.000],
  ["M9", 114.592, 150.000],
  ["M9", 114.592, 158.000],
  ["M9", 114.592, 192.000],
  ["M9", 114.592, 200.000],
  ["M9", 114.592, 208.000],
  ["M9", 114.592, 242.000],
  ["M9", 114.592, 250.000],
  ["M9", 114.592, 258.000],
  ["M9", 114.592, 292.000],
  ["M9", 114.592, 300.000],
  ["M9", 114.592, 308.000],
  ["M9", 166.378, 42.000],
  ["M9", 166.378, 50.000],
  ["M9", 166.378, 58.000],
  ["M9", 166.378, 92.000],
  ["M9", 166.378, 100.000],
  ["M9", 166.378, 108.000],
  ["M9", 166.378, 142.000],
  ["M9", 166.378, 150.000],
  ["M9", 166.378, 158.000],
  ["M9", 166.378, 192.000],
  ["M9", 166.378, 200.000],
  ["M9", 166.378, 208.000],
  ["M9", 166.378, 242.000],
  ["M9", 166.378, 250.000],
  ["M9", 166.378, 258.000],
  ["M9", 166.378, 292.000],
  ["M9", 166.378, 300.000],
  ["M9", 166.378, 308.000],
]
