# Written by scripts/power_sources.py from 3_pdn.def, die 214.164 x 321.300 um.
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
  ["M9", 60.881, 17.000],
  ["M9", 60.881, 25.000],
  ["M9", 60.881, 33.000],
  ["M9", 60.881, 67.000],
  ["M9", 60.881, 75.000],
  ["M9", 60.881, 83.000],
  ["M9", 60.881, 117.000],
  ["M9", 60.881, 125.000],
  ["M9", 60.881, 133.000],
  ["M9", 60.881, 167.000],
  ["M9", 60.881, 175.000],
  ["M9", 60.881, 183.000],
  ["M9", 60.881, 217.000],
  ["M9", 60.881, 225.000],
  ["M9", 60.881, 233.000],
  ["M9", 60.881, 267.000],
  ["M9", 60.881, 275.000],
  ["M9", 60.881, 283.000],
  ["M9", 113.342, 17.000],
  ["M9", 113.342, 25.000],
  ["M9", 113.342, 33.000],
  ["M9", 113.342, 67.000],
  ["M9", 113.342, 75.000],
  ["M9", 113.342, 83.000],
  ["M9", 113.342, 117.000],
  ["M9", 113.342, 125.000],
  ["M9", 113.342, 133.000],
  ["M9", 113.342, 167.000],
  ["M9", 113.342, 175.000],
  ["M9", 113.342, 183.000],
  ["M9", 113.342, 217.000],
  ["M9", 113.342, 225.000],
  ["M9", 113.342, 233.000],
  ["M9", 113.342, 267.000],
  ["M9", 113.342, 275.000],
  ["M9", 113.342, 283.000],
  ["M9", 165.803, 17.000],
  ["M9", 165.803, 25.000],
  ["M9", 165.803, 33.000],
  ["M9", 165.803, 67.000],
  ["M9", 165.803, 75.000],
  ["M9", 165.803, 83.000],
  ["M9", 165.803, 117.000],
  ["M9", 165.803, 125.000],
  ["M9", 165.803, 133.000],
  ["M9", 165.803, 167.000],
  ["M9", 165.803, 175.000],
  ["M9", 165.803, 183.000],
  ["M9", 165.803, 217.000],
  ["M9", 165.803, 225.000],
  ["M9", 165.803, 233.000],
  ["M9", 165.803, 267.000],
  ["M9", 165.803, 275.000],
  ["M9", 165.803, 283.000],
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
  ["M9", 63.481, 42.000],
  ["M9", 63.481, 50.000],
  ["M9", 63.481, 58.000],
  ["M9", 63.481, 92.000],
  ["M9", 63.481, 100.000],
  ["M9", 63.481, 108.000],
  ["M9", 63.481, 142.000],
  ["M9", 63.481, 150.000],
  ["M9", 63.481, 158.000],
  ["M9", 63.481, 192.000],
  ["M9", 63.481, 200.000],
  ["M9", 63.481, 208.000],
  ["M9", 63.481, 242.000],
  ["M9", 63.481, 250.000],
  ["M9", 63.481, 258.000],
  ["M9", 63.481, 292.000],
  ["M9", 63.481, 300.000],
  ["M9", 63.481, 308.000],
  ["M9", 115.942, 42.000],
  ["M9", 115.942, 50.000],
  ["M9", 115.942, 58.000],
  ["M9", 115.942, 92.000],
  ["M9", 115.942, 100.000],
  ["M9", 115.942, 108.000],
  ["M9", 115.942, 142.000],
  ["M9", 115.942, 150.000],
  ["M9", 115.942, 158.000],
  ["M9", 115.942, 192.000],
  ["M9", 115.942, 200.000],
  ["M9", 115.942, 208.000],
  ["M9", 115.942, 242.000],
  ["M9", 115.942, 250.000],
  ["M9", 115.942, 258.000],
  ["M9", 115.942, 292.000],
  ["M9", 115.942, 300.000],
  ["M9", 115.942, 308.000],
  ["M9", 168.403, 42.000],
  ["M9", 168.403, 50.000],
  ["M9", 168.403, 58.000],
  ["M9", 168.403, 92.000],
  ["M9", 168.403, 100.000],
  ["M9", 168.403, 108.000],
  ["M9", 168.403, 142.000],
  ["M9", 168.403, 150.000],
  ["M9", 168.403, 158.000],
  ["M9", 168.403, 192.000],
  ["M9", 168.403, 200.000],
  ["M9", 168.403, 208.000],
  ["M9", 168.403, 242.000],
  ["M9", 168.403, 250.000],
  ["M9", 168.403, 258.000],
  ["M9", 168.403, 292.000],
  ["M9", 168.403, 300.000],
  ["M9", 168.403, 308.000],
]
