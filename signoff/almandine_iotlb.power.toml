# Written by scripts/power_sources.py from 3_pdn.def, die 211.464 x 317.250 um.
# Write it again whenever the outline or the M9 straps move.
[power]
sources.VDD = [
  ["M9", 3.160, 17.000],
  ["M9", 3.160, 25.000],
  ["M9", 3.160, 33.000],
  ["M9", 3.160, 67.000],
  ["M9", 3.160, 75.000],
  ["M9", 3.160, 83.000],
  ["M9", 3.160, 117.000],
  ["M9", 3.160, 125.000],
  ["M9", 3.160, 133.000],
  ["M9", 3.160, 167.000],
  ["M9", 3.160, 175.000],
  ["M9", 3.160, 183.000],
  ["M9", 3.160, 217.000],
  ["M9", 3.160, 225.000],
  ["M9", 3.160, 233.000],
  ["M9", 3.160, 267.000],
  ["M9", 3.160, 275.000],
  ["M9", 3.160, 283.000],
  ["M9", 9.160, 17.000],
  ["M9", 9.160, 25.000],
  ["M9", 9.160, 33.000],
  ["M9", 9.160, 67.000],
  ["M9", 9.160, 75.000],
  ["M9", 9.160, 83.000],
  ["M9", 9.160, 117.000],
  ["M9", 9.160, 125.000],
  ["M9", 9.160, 133.000],
  ["M9", 9.160, 167.000],
  ["M9", 9.160, 175.000],
  ["M9", 9.160, 183.000],
  ["M9", 9.160, 217.000],
  ["M9", 9.160, 225.000],
  ["M9", 9.160, 233.000],
  ["M9", 9.160, 267.000],
  ["M9", 9.160, 275.000],
  ["M9", 9.160, 283.000],
  ["M9", 45.160, 17.000],
  ["M9", 45.160, 25.000],
  ["M9", 45.160, 33.000],
  ["M9", 45.160, 67.000],
  ["M9", 45.160, 75.000],
  ["M9", 45.160, 83.000],
  ["M9", 45.160, 117.000],
  ["M9", 45.160, 125.000],
  ["M9", 45.160, 133.000],
  ["M9", 45.160, 167.000],
  ["M9", 45.160, 175.000],
  ["M9", 45.160, 183.000],
  ["M9", 45.160, 217.000],
  ["M9", 45.160, 225.000],
  ["M9", 45.160, 233.000],
  ["M9", 45.160, 267.000],
  ["M9", 45.160, 275.000],
  ["M9", 45.160, 283.000],
  ["M9", 51.160, 17.000],
  ["M9", 51.160, 25.000],
  ["M9", 51.160, 33.000],
  ["M9", 51.160, 67.000],
  ["M9", 51.160, 75.000],
  ["M9", 51.160, 83.000],
  ["M9", 51.160, 117.000],
  ["M9", 51.160, 125.000],
  ["M9", 51.160, 133.000],
  ["M9", 51.160, 167.000],
  ["M9", 51.160, 175.000],
  ["M9", 51.160, 183.000],
  ["M9", 51.160, 217.000],
  ["M9", 51.160, 225.000],
  ["M9", 51.160, 233.000],
  ["M9", 51.160, 267.000],
  ["M9", 51.160, 275.000],
  ["M9", 51.160, 283.000],
  ["M9", 57.160, 17.000],
  ["M9", 57.160, 25.000],
  ["M9", 57.160, 33.000],
  ["M9", 57.160, 67.000],
  ["M9", 57.160, 75.000],
  ["M9", 57.160, 83.000],
  ["M9", 57.160, 117.000],
  ["M9", 57.160, 125.000],
  ["M9", 57.160, 133.000],
  ["M9", 57.160, 167.000],
  ["M9", 57.160, 175.000],
  ["M9", 57.160, 183.000],
  ["M9", 57.160, 217.000],
  ["M9", 57.160, 225.000],
  ["M9", 57.160, 233.000],
  ["M9", 57.160, 267.000],
  ["M9", 57.160, 275.000],
  ["M9", 57.160, 283.000],
  ["M9", 99.160, 17.000],
  ["M9", 99.160, 25.000],
  ["M9", 99.160, 33.000],
  ["M9", 99.160, 67.000],
  ["M9", 99.160, 75.000],
  ["M9", 99.160, 83.000],
  ["M9", 99.160, 117.000],
  ["M9", 99.160, 125.000],
  ["M9", 99.160, 133.000],
  ["M9", 99.160, 167.000],
  ["M9", 99.160, 175.000],
  ["M9", 99.160, 183.000],
  ["M9", 99.160, 217.000],
  ["M9", 99.160, 225.000],
  ["M9", 99.160, 233.000],
  ["M9", 99.160, 267.000],
  ["M9", 99.160, 275.000],
  ["M9", 99.160, 283.000],
  ["M9", 105.160, 17.000],
  ["M9", 105.160, 25.000],
  ["M9", 105.160, 33.000],
  ["M9", 105.160, 67.000],
  ["M9", 105.160, 75.000],
  ["M9", 105.160, 83.000],
  ["M9", 105.160, 117.000],
  ["M9", 105.160, 125.000],
  ["M9", 105.160, 133.000],
  ["M9", 105.160, 167.000],
  ["M9", 105.160, 175.000],
  ["M9", 105.160, 183.000],
  ["M9", 105.160, 217.000],
  ["M9", 105.160, 225.000],
  ["M9", 105.160, 233.000],
  ["M9", 105.160, 267.000],
  ["M9", 105.160, 275.000],
  ["M9", 105.160, 283.000],
  ["M9", 111.160, 17.000],
  ["M9", 111.160, 25.000],
  ["M9", 111.160, 33.000],
  ["M9", 111.160, 67.000],
  ["M9", 111.160, 75.000],
  ["M9", 111.160, 83.000],
  ["M9", 111.160, 117.000],
  ["M9", 111.160, 125.000],
  ["M9", 111.160, 133.000],
  ["M9", 111.160, 167.000],
  ["M9", 111.160, 175.000],
  ["M9", 111.160, 183.000],
  ["M9", 111.160, 217.000],
  ["M9", 111.160, 225.000],
  ["M9", 111.160, 233.000],
  ["M9", 111.160, 267.000],
  ["M9", 111.160, 275.000],
  ["M9", 111.160, 283.000],
  ["M9", 147.160, 17.000],
  ["M9", 147.160, 25.000],
  ["M9", 147.160, 33.000],
  ["M9", 147.160, 67.000],
  ["M9", 147.160, 75.000],
  ["M9", 147.160, 83.000],
  ["M9", 147.160, 117.000],
  ["M9", 147.160, 125.000],
  ["M9", 147.160, 133.000],
  ["M9", 147.160, 167.000],
  ["M9", 147.160, 175.000],
  ["M9", 147.160, 183.000],
  ["M9", 147.160, 217.000],
  ["M9", 147.160, 225.000],
  ["M9", 147.160, 233.000],
  ["M9", 147.160, 267.000],
  ["M9", 147.160, 275.000],
  ["M9", 147.160, 283.000],
  ["M9", 153.160, 17.000],
  ["M9", 153.160, 25.000],
  ["M9", 153.160, 33.000],
  ["M9", 153.160, 67.000],
  ["M9", 153.160, 75.000],
  ["M9", 153.160, 83.000],
  ["M9", 153.160, 117.000],
  ["M9", 153.160, 125.000],
  ["M9", 153.160, 133.000],
  ["M9", 153.160, 167.000],
  ["M9", 153.160, 175.000],
  ["M9", 153.160, 183.000],
  ["M9", 153.160, 217.000],
  ["M9", 153.160, 225.000],
  ["M9", 153.160, 233.000],
  ["M9", 153.160, 267.000],
  ["M9", 153.160, 275.000],
  ["M9", 153.160, 283.000],
  ["M9", 159.160, 17.000],
  ["M9", 159.160, 25.000],
  ["M9", 159.160, 33.000],
  ["M9", 159.160, 67.000],
  ["M9", 159.160, 75.000],
  ["M9", 159.160, 83.000],
  ["M9", 159.160, 117.000],
  ["M9", 159.160, 125.000],
  ["M9", 159.160, 133.000],
  ["M9", 159.160, 167.000],
  ["M9", 159.160, 175.000],
  ["M9", 159.160, 183.000],
  ["M9", 159.160, 217.000],
  ["M9", 159.160, 225.000],
  ["M9", 159.160, 233.000],
  ["M9", 159.160, 267.000],
  ["M9", 159.160, 275.000],
  ["M9", 159.160, 283.000],
  ["M9", 195.160, 17.000],
  ["M9", 195.160, 25.000],
  ["M9", 195.160, 33.000],
  ["M9", 195.160, 67.000],
  ["M9", 195.160, 75.000],
  ["M9", 195.160, 83.000],
  ["M9", 195.160, 117.000],
  ["M9", 195.160, 125.000],
  ["M9", 195.160, 133.000],
  ["M9", 195.160, 167.000],
  ["M9", 195.160, 175.000],
  ["M9", 195.160, 183.000],
  ["M9", 195.160, 217.000],
  ["M9", 195.160, 225.000],
  ["M9", 195.160, 233.000],
  ["M9", 195.160, 267.000],
  ["M9", 195.160, 275.000],
  ["M9", 195.160, 283.000],
  ["M9", 201.160, 17.000],
  ["M9", 201.160, 25.000],
  ["M9", 201.160, 33.000],
  ["M9", 201.160, 67.000],
  ["M9", 201.160, 75.000],
  ["M9", 201.160, 83.000],
  ["M9", 201.160, 117.000],
  ["M9", 201.160, 125.000],
  ["M9", 201.160, 133.000],
  ["M9", 201.160, 167.000],
  ["M9", 201.160, 175.000],
  ["M9", 201.160, 183.000],
  ["M9", 201.160, 217.000],
  ["M9", 201.160, 225.000],
  ["M9", 201.160, 233.000],
  ["M9", 201.160, 267.000],
  ["M9", 201.160, 275.000],
  ["M9", 201.160, 283.000],
  ["M9", 207.160, 17.000],
  ["M9", 207.160, 25.000],
  ["M9", 207.160, 33.000],
  ["M9", 207.160, 67.000],
  ["M9", 207.160, 75.000],
  ["M9", 207.160, 83.000],
  ["M9", 207.160, 117.000],
  ["M9", 207.160, 125.000],
  ["M9", 207.160, 133.000],
  ["M9", 207.160, 167.000],
  ["M9", 207.160, 175.000],
  ["M9", 207.160, 183.000],
  ["M9", 207.160, 217.000],
  ["M9", 207.160, 225.000],
  ["M9", 207.160, 233.000],
  ["M9", 207.160, 267.000],
  ["M9", 207.160, 275.000],
  ["M9", 207.160, 283.000],
]
sources.VSS = [
  ["M9", 6.160, 42.000],
  ["M9", 6.160, 50.000],
  ["M9", 6.160, 58.000],
  ["M9", 6.160, 92.000],
  ["M9", 6.160, 100.000],
  ["M9", 6.160, 108.000],
  ["M9", 6.160, 142.000],
  ["M9", 6.160, 150.000],
  ["M9", 6.160, 158.000],
  ["M9", 6.160, 192.000],
  ["M9", 6.160, 200.000],
  ["M9", 6.160, 208.000],
  ["M9", 6.160, 242.000],
  ["M9", 6.160, 250.000],
  ["M9", 6.160, 258.000],
  ["M9", 6.160, 292.000],
  ["M9", 6.160, 300.000],
  ["M9", 6.160, 308.000],
  ["M9", 48.160, 42.000],
  ["M9", 48.160, 50.000],
  ["M9", 48.160, 58.000],
  ["M9", 48.160, 92.000],
  ["M9", 48.160, 100.000],
  ["M9", 48.160, 108.000],
  ["M9", 48.160, 142.000],
  ["M9", 48.160, 150.000],
  ["M9", 48.160, 158.000],
  ["M9", 48.160, 192.000],
  ["M9", 48.160, 200.000],
  ["M9", 48.160, 208.000],
  ["M9", 48.160, 242.000],
  ["M9", 48.160, 250.000],
  ["M9", 48.160, 258.000],
  ["M9", 48.160, 292.000],
  ["M9", 48.160, 300.000],
  ["M9", 48.160, 308.000],
  ["M9", 54.160, 42.000],
  ["M9", 54.160, 50.000],
  ["M9", 54.160, 58.000],
  ["M9", 54.160, 92.000],
  ["M9", 54.160, 100.000],
  ["M9", 54.160, 108.000],
  ["M9", 54.160, 142.000],
  ["M9", 54.160, 150.000],
  ["M9", 54.160, 158.000],
  ["M9", 54.160, 192.000],
  ["M9", 54.160, 200.000],
  ["M9", 54.160, 208.000],
  ["M9", 54.160, 242.000],
  ["M9", 54.160, 250.000],
  ["M9", 54.160, 258.000],
  ["M9", 54.160, 292.000],
  ["M9", 54.160, 300.000],
  ["M9", 54.160, 308.000],
  ["M9", 60.160, 42.000],
  ["M9", 60.160, 50.000],
  ["M9", 60.160, 58.000],
  ["M9", 60.160, 92.000],
  ["M9", 60.160, 100.000],
  ["M9", 60.160, 108.000],
  ["M9", 60.160, 142.000],
  ["M9", 60.160, 150.000],
  ["M9", 60.160, 158.000],
  ["M9", 60.160, 192.000],
  ["M9", 60.160, 200.000],
  ["M9", 60.160, 208.000],
  ["M9", 60.160, 242.000],
  ["M9", 60.160, 250.000],
  ["M9", 60.160, 258.000],
  ["M9", 60.160, 292.000],
  ["M9", 60.160, 300.000],
  ["M9", 60.160, 308.000],
  ["M9", 96.160, 42.000],
  ["M9", 96.160, 50.000],
  ["M9", 96.160, 58.000],
  ["M9", 96.160, 92.000],
  ["M9", 96.160, 100.000],
  ["M9", 96.160, 108.000],
  ["M9", 96.160, 142.000],
  ["M9", 96.160, 150.000],
  ["M9", 96.160, 158.000],
  ["M9", 96.160, 192.000],
  ["M9", 96.160, 200.000],
  ["M9", 96.160, 208.000],
  ["M9", 96.160, 242.000],
  ["M9", 96.160, 250.000],
  ["M9", 96.160, 258.000],
  ["M9", 96.160, 292.000],
  ["M9", 96.160, 300.000],
  ["M9", 96.160, 308.000],
  ["M9", 102.160, 42.000],
  ["M9", 102.160, 50.000],
  ["M9", 102.160, 58.000],
  ["M9", 102.160, 92.000],
  ["M9", 102.160, 100.000],
  ["M9", 102.160, 108.000],
  ["M9", 102.160, 142.000],
  ["M9", 102.160, 150.000],
  ["M9", 102.160, 158.000],
  ["M9", 102.160, 192.000],
  ["M9", 102.160, 200.000],
  ["M9", 102.160, 208.000],
  ["M9", 102.160, 242.000],
  ["M9", 102.160, 250.000],
  ["M9", 102.160, 258.000],
  ["M9", 102.160, 292.000],
  ["M9", 102.160, 300.000],
  ["M9", 102.160, 308.000],
  ["M9", 108.160, 42.000],
  ["M9", 108.160, 50.000],
  ["M9", 108.160, 58.000],
  ["M9", 108.160, 92.000],
  ["M9", 108.160, 100.000],
  ["M9", 108.160, 108.000],
  ["M9", 108.160, 142.000],
  ["M9", 108.160, 150.000],
  ["M9", 108.160, 158.000],
  ["M9", 108.160, 192.000],
  ["M9", 108.160, 200.000],
  ["M9", 108.160, 208.000],
  ["M9", 108.160, 242.000],
  ["M9", 108.160, 250.000],
  ["M9", 108.160, 258.000],
  ["M9", 108.160, 292.000],
  ["M9", 108.160, 300.000],
  ["M9", 108.160, 308.000],
  ["M9", 150.160, 42.000],
  ["M9", 150.160, 50.000],
  ["M9", 150.160, 58.000],
  ["M9", 150.160, 92.000],
  ["M9", 150.160, 100.000],
  ["M9", 150.160, 108.000],
  ["M9", 150.160, 142.000],
  ["M9", 150.160, 150.000],
  ["M9", 150.160, 158.000],
  ["M9", 150.160, 192.000],
  ["M9", 150.160, 200.000],
  ["M9", 150.160, 208.000],
  ["M9", 150.160, 242.000],
  ["M9", 150.160, 250.000],
  ["M9", 150.160, 258.000],
  ["M9", 150.160, 292.000],
  ["M9", 150.160, 300.000],
  ["M9", 150.160, 308.000],
  ["M9", 156.160, 42.000],
  ["M9", 156.160, 50.000],
  ["M9", 156.160, 58.000],
  ["M9", 156.160, 92.000],
  ["M9", 156.160, 100.000],
  ["M9", 156.160, 108.000],
  ["M9", 156.160, 142.000],
  ["M9", 156.160, 150.000],
  ["M9", 156.160, 158.000],
  ["M9", 156.160, 192.000],
  ["M9", 156.160, 200.000],
  ["M9", 156.160, 208.000],
  ["M9", 156.160, 242.000],
  ["M9", 156.160, 250.000],
  ["M9", 156.160, 258.000],
  ["M9", 156.160, 292.000],
  ["M9", 156.160, 300.000],
  ["M9", 156.160, 308.000],
  ["M9", 198.160, 42.000],
  ["M9", 198.160, 50.000],
  ["M9", 198.160, 58.000],
  ["M9", 198.160, 92.000],
  ["M9", 198.160, 100.000],
  ["M9", 198.160, 108.000],
  ["M9", 198.160, 142.000],
  ["M9", 198.160, 150.000],
  ["M9", 198.160, 158.000],
  ["M9", 198.160, 192.000],
  ["M9", 198.160, 200.000],
  ["M9", 198.160, 208.000],
  ["M9", 198.160, 242.000],
  ["M9", 198.160, 250.000],
  ["M9", 198.160, 258.000],
  ["M9", 198.160, 292.000],
  ["M9", 198.160, 300.000],
  ["M9", 198.160, 308.000],
  ["M9", 204.160, 42.000],
  ["M9", 204.160, 50.000],
  ["M9", 204.160, 58.000],
  ["M9", 204.160, 92.000],
  ["M9", 204.160, 100.000],
  ["M9", 204.160, 108.000],
  ["M9", 204.160, 142.000],
  ["M9", 204.160, 150.000],
  ["M9", 204.160, 158.000],
  ["M9", 204.160, 192.000],
  ["M9", 204.160, 200.000],
  ["M9", 204.160, 208.000],
  ["M9", 204.160, 242.000],
  ["M9", 204.160, 250.000],
  ["M9", 204.160, 258.000],
  ["M9", 204.160, 292.000],
  ["M9", 204.160, 300.000],
  ["M9", 204.160, 308.000],
]
