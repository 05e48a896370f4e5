# Bump feed points for the [power] table of the sign-off configuration, written by flow/floorplan.py

[power]
sources.VDD = [
  ["M9", 41.880, 9.744],
  ["M9", 41.880, 15.744],
  ["M9", 41.880, 21.744],
  ["M9", 41.880, 59.744],
  ["M9", 41.880, 65.744],
  ["M9", 41.880, 71.744],
  ["M9", 41.880, 109.744],
  ["M9", 41.880, 115.744],
  ["M9", 41.880, 121.744],
  ["M9", 41.880, 159.744],
  ["M9", 41.880, 165.744],
  ["M9", 41.880, 171.744],
  ["M9", 41.880, 209.744],
  ["M9", 41.880, 215.744],
  ["M9", 41.880, 221.744],
  ["M9", 91.880, 9.744],
  ["M9", 91.880, 15.744],
  ["M9", 91.880, 21.744],
  ["M9", 91.880, 59.744],
  ["M9", 91.880, 65.744],
  ["M9", 91.880, 71.744],
  ["M9", 91.880, 109.744],
  ["M9", 91.880, 115.744],
  ["M9", 91.880, 121.744],
  ["M9", 91.880, 159.744],
  ["M9", 91.880, 165.744],
  ["M9", 91.880, 171.744],
  ["M9", 91.880, 209.744],
  ["M9", 91.880, 215.744],
  ["M9", 91.880, 221.744],
  ["M9", 141.880, 9.744],
  ["M9", 141.880, 15.744],
  ["M9", 141.880, 21.744],
  ["M9", 141.880, 59.744],
  ["M9", 141.880, 65.744],
  ["M9", 141.880, 71.744],
  ["M9", 141.880, 109.744],
  ["M9", 141.880, 115.744],
  ["M9", 141.880, 121.744],
  ["M9", 141.880, 159.744],
  ["M9", 141.880, 165.744],
  ["M9", 141.880, 171.744],
  ["M9", 141.880, 209.744],
  ["M9", 141.880, 215.744],
  ["M9", 141.880, 221.744],
  ["M9", 191.880, 9.744],
  ["M9", 191.880, 15.744],
  ["M9", 191.880, 21.744],
  ["M9", 191.880, 59.744],
  ["M9", 191.880, 65.744],
  ["M9", 191.880, 71.744],
  ["M9", 191.880, 109.744],
  ["M9", 191.880, 115.744],
  ["M9", 191.880, 121.744],
  ["M9", 191.880, 159.744],
  ["M9", 191.880, 165.744],
  ["M9", 191.880, 171.744],
  ["M9", 191.880, 209.744],
  ["M9", 191.880, 215.744],
  ["M9", 191.880, 221.744],
  ["M9", 241.880, 9.744],
  ["M9", 241.880, 15.744],
  ["M9", 241.880, 21.744],
  ["M9", 241.880, 59.744],
  ["M9", 241.880, 65.744],
  ["M9", 241.880, 71.744],
  ["M9", 241.880, 109.744],
  ["M9", 241.880, 115.744],
  ["M9", 241.880, 121.744],
  ["M9", 241.880, 159.744],
  ["M9", 241.880, 165.744],
  ["M9", 241.880, 171.744],
  ["M9", 241.880, 209.744],
  ["M9", 241.880, 215.744],
  ["M9", 241.880, 221.744],
  ["M9", 291.880, 9.744],
  ["M9", 291.880, 15.744],
  ["M9", 291.880, 21.744],
  ["M9", 291.880, 59.744],
  ["M9", 291.880, 65.744],
  ["M9", 291.880, 71.744],
  ["M9", 291.880, 109.744],
  ["M9", 291.880, 115.744],
  ["M9", 291.880, 121.744],
  ["M9", 291.880, 159.744],
  ["M9", 291.880, 165.744],
  ["M9", 291.880, 171.744],
  ["M9", 291.880, 209.744],
  ["M9", 291.880, 215.744],
  ["M9", 291.880, 221.744],
  ["M9", 341.880, 9.744],
  ["M9", 341.880, 15.744],
  ["M9", 341.880, 21.744],
  ["M9", 341.880, 59.744],
  ["M9", 341.880, 65.744],
  ["M9", 341.880, 71.744],
  ["M9", 341.880, 109.744],
  ["M9", 341.880, 115.744],
  ["M9", 341.880, 121.744],
  ["M9", 341.880, 159.744],
  ["M9", 341.880, 165.744],
  ["M9", 341.880, 171.744],
  ["M9", 341.880, 209.744],
  ["M9", 341.880, 215.744],
  ["M9", 341.880, 221.744],
  ["M9", 391.880, 9.744],
  ["M9", 391.880, 15.744],
  ["M9", 391.880, 21.744],
  ["M9", 391.880, 59.744],
  ["M9", 391.880, 65.744],
  ["M9", 391.880, 71.744],
  ["M9", 391.880, 109.744],
  ["M9", 391.880, 115.744],
  ["M9", 391.880, 121.744],
  ["M9", 391.880, 159.744],
  ["M9", 391.880, 165.744],
  ["M9", 391.880, 171.744],
  ["M9", 391.880, 209.744],
  ["M9", 391.880, 215.744],
  ["M9", 391.880, 221.744],
  ["M9", 441.880, 9.744],
  ["M9", 441.880, 15.744],
  ["M9", 441.880, 21.744],
  ["M9", 441.880, 59.744],
  ["M9", 441.880, 65.744],
  ["M9", 441.880, 71.744],
  ["M9", 441.880, 109.744],
  ["M9", 441.880, 115.744],
  ["M9", 441.880, 121.744],
  ["M9", 441.880, 159.744],
  ["M9", 441.880, 165.744],
  ["M9", 441.880, 171.744],
  ["M9", 441.880, 209.744],
  ["M9", 441.880, 215.744],
  ["M9", 441.880, 221.744],
]
sources.VSS = [
  ["M9", 16.880, 34.744],
  ["M9", 16.880, 40.744],
  ["M9", 16.880, 46.744],
  ["M9", 16.880, 84.744],
  ["M9", 16.880, 90.744],
  ["M9", 16.880, 96.744],
  ["M9", 16.880, 134.744],
  ["M9", 16.880, 140.744],
  ["M9", 16.880, 146.744],
  ["M9", 16.880, 184.744],
  ["M9", 16.880, 190.744],
  ["M9", 16.880, 196.744],
  ["M9", 16.880, 234.744],
  ["M9", 16.880, 240.744],
  ["M9", 16.880, 246.744],
  ["M9", 66.880, 34.744],
  ["M9", 66.880, 40.744],
  ["M9", 66.880, 46.744],
  ["M9", 66.880, 84.744],
  ["M9", 66.880, 90.744],
  ["M9", 66.880, 96.744],
  ["M9", 66.880, 134.744],
  ["M9", 66.880, 140.744],
  ["M9", 66.880, 146.744],
  ["M9", 66.880, 184.744],
  ["M9", 66.880, 190.744],
  ["M9", 66.880, 196.744],
  ["M9", 66.880, 234.744],
  ["M9", 66.880, 240.744],
  ["M9", 66.880, 246.744],
  ["M9", 116.880, 34.744],
  ["M9", 116.880, 40.744],
  ["M9", 116.880, 46.744],
  ["M9", 116.880, 84.744],
  ["M9", 116.880, 90.744],
  ["M9", 116.880, 96.744],
  ["M9", 116.880, 134.744],
  ["M9", 116.880, 140.744],
  ["M9", 116.880, 146.744],
  ["M9", 116.880, 184.744],
  ["M9", 116.880, 190.744],
  ["M9", 116.880, 196.744],
  ["M9", 116.880, 234.744],
  ["M9", 116.880, 240.744],
  ["M9", 116.880, 246.744],
  ["M9", 166.880, 34.744],
  ["M9", 166.880, 40.744],
  ["M9", 166.880, 46.744],
  ["M9", 166.880, 84.744],
  ["M9", 166.880, 90.744],
  ["M9", 166.880, 96.744],
  ["M9", 166.880, 134.744],
  ["M9", 166.880, 140.744],
  ["M9", 166.880, 146.744],
  ["M9", 166.880, 184.744],
  ["M9", 166.880, 190.744],
  ["M9", 166.880, 196.744],
  ["M9", 166.880, 234.744],
  ["M9", 166.880, 240.744],
  ["M9", 166.880, 246.744],
  ["M9", 216.880, 34.744],
  ["M9", 216.880, 40.744],
  ["M9", 216.880, 46.744],
  ["M9", 216.880, 84.744],
  ["M9", 216.880, 90.744],
  ["M9", 216.880, 96.744],
  ["M9", 216.880, 134.744],
  ["M9", 216.880, 140.744],
  ["M9", 216.880, 146.744],
  ["M9", 216.880, 184.744],
  ["M9", 216.880, 190.744],
  ["M9", 216.880, 196.744],
  ["M9", 216.880, 234.744],
  ["M9", 216.880, 240.744],
  ["M9", 216.880, 246.744],
  ["M9", 266.880, 34.744],
  ["M9", 266.880, 40.744],
  ["M9", 266.880, 46.744],
  ["M9", 266.880, 84.744],
  ["M9", 266.880, 90.744],
  ["M9", 266.880, 96.744],
  ["M9", 266.880, 134.744],
  ["M9", 266.880, 140.744],
  ["M9", 266.880, 146.744],
  ["M9", 266.880, 184.744],
  ["M9", 266.880, 190.744],
  ["M9", 266.880, 196.744],
  ["M9", 266.880, 234.744],
  ["M9", 266.880, 240.744],
  ["M9", 266.880, 246.744],
  ["M9", 316.880, 34.744],
  ["M9", 316.880, 40.744],
  ["M9", 316.880, 46.744],
  ["M9", 316.880, 84.744],
  ["M9", 316.880, 90.744],
  ["M9", 316.880, 96.744],
  ["M9", 316.880, 134.744],
  ["M9", 316.880, 140.744],
  ["M9", 316.880, 146.744],
  ["M9", 316.880, 184.744],
  ["M9", 316.880, 190.744],
  ["M9", 316.880, 196.744],
  ["M9", 316.880, 234.744],
  ["M9", 316.880, 240.744],
  ["M9", 316.880, 246.744],
  ["M9", 366.880, 34.744],
  ["M9", 366.880, 40.744],
  ["M9", 366.880, 46.744],
  ["M9", 366.880, 84.744],
  ["M9", 366.880, 90.744],
  ["M9", 366.880, 96.744],
  ["M9", 366.880, 134.744],
  ["M9", 366.880, 140.744],
  ["M9", 366.880, 146.744],
  ["M9", 366.880, 184.744],
  ["M9", 366.880, 190.744],
  ["M9", 366.880, 196.744],
  ["M9", 366.880, 234.744],
  ["M9", 366.880, 240.744],
  ["M9", 366.880, 246.744],
  ["M9", 416.880, 34.744],
  ["M9", 416.880, 40.744],
  ["M9", 416.880, 46.744],
  ["M9", 416.880, 84.744],
  ["M9", 416.880, 90.744],
  ["M9", 416.880, 96.744],
  ["M9", 416.880, 134.744],
  ["M9", 416.880, 140.744],
  ["M9", 416.880, 146.744],
  ["M9", 416.880, 184.744],
  ["M9", 416.880, 190.744],
  ["M9", 416.880, 196.744],
  ["M9", 416.880, 234.744],
  ["M9", 416.880, 240.744],
  ["M9", 416.880, 246.744],
  ["M9", 466.880, 34.744],
  ["M9", 466.880, 40.744],
  ["M9", 466.880, 46.744],
  ["M9", 466.880, 84.744],
  ["M9", 466.880, 90.744],
  ["M9", 466.880, 96.744],
  ["M9", 466.880, 134.744],
  ["M9", 466.880, 140.744],
  ["M9", 466.880, 146.744],
  ["M9", 466.880, 184.744],
  ["M9", 466.880, 190.744],
  ["M9", 466.880, 196.744],
  ["M9", 466.880, 234.744],
  ["M9", 466.880, 240.744],
  ["M9", 466.880, 246.744],
]
sources.VDDS = [
  ["M9", 341.880, 84.744],
  ["M9", 341.880, 90.744],
  ["M9", 341.880, 96.744],
]
