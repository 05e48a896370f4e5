# Bump feed points for the [power] table of the sign-off configuration, written by flow/floorplan.py

[power]
sources.VDD = [
  ["M9", 41.928, 9.744],
  ["M9", 41.928, 15.744],
  ["M9", 41.928, 21.744],
  ["M9", 41.928, 59.744],
  ["M9", 41.928, 65.744],
  ["M9", 41.928, 71.744],
  ["M9", 41.928, 109.744],
  ["M9", 41.928, 115.744],
  ["M9", 41.928, 121.744],
  ["M9", 41.928, 159.744],
  ["M9", 41.928, 165.744],
  ["M9", 41.928, 171.744],
  ["M9", 41.928, 209.744],
  ["M9", 41.928, 215.744],
  ["M9", 41.928, 221.744],
  ["M9", 91.928, 9.744],
  ["M9", 91.928, 15.744],
  ["M9", 91.928, 21.744],
  ["M9", 91.928, 59.744],
  ["M9", 91.928, 65.744],
  ["M9", 91.928, 71.744],
  ["M9", 91.928, 109.744],
  ["M9", 91.928, 115.744],
  ["M9", 91.928, 121.744],
  ["M9", 91.928, 159.744],
  ["M9", 91.928, 165.744],
  ["M9", 91.928, 171.744],
  ["M9", 91.928, 209.744],
  ["M9", 91.928, 215.744],
  ["M9", 91.928, 221.744],
  ["M9", 141.928, 9.744],
  ["M9", 141.928, 15.744],
  ["M9", 141.928, 21.744],
  ["M9", 141.928, 59.744],
  ["M9", 141.928, 65.744],
  ["M9", 141.928, 71.744],
  ["M9", 141.928, 109.744],
  ["M9", 141.928, 115.744],
  ["M9", 141.928, 121.744],
  ["M9", 141.928, 159.744],
  ["M9", 141.928, 165.744],
  ["M9", 141.928, 171.744],
  ["M9", 141.928, 209.744],
  ["M9", 141.928, 215.744],
  ["M9", 141.928, 221.744],
  ["M9", 191.928, 9.744],
  ["M9", 191.928, 15.744],
  ["M9", 191.928, 21.744],
  ["M9", 191.928, 59.744],
  ["M9", 191.928, 65.744],
  ["M9", 191.928, 71.744],
  ["M9", 191.928, 109.744],
  ["M9", 191.928, 115.744],
  ["M9", 191.928, 121.744],
  ["M9", 191.928, 159.744],
  ["M9", 191.928, 165.744],
  ["M9", 191.928, 171.744],
  ["M9", 191.928, 209.744],
  ["M9", 191.928, 215.744],
  ["M9", 191.928, 221.744],
  ["M9", 241.928, 9.744],
  ["M9", 241.928, 15.744],
  ["M9", 241.928, 21.744],
  ["M9", 241.928, 59.744],
  ["M9", 241.928, 65.744],
  ["M9", 241.928, 71.744],
  ["M9", 241.928, 109.744],
  ["M9", 241.928, 115.744],
  ["M9", 241.928, 121.744],
  ["M9", 241.928, 159.744],
  ["M9", 241.928, 165.744],
  ["M9", 241.928, 171.744],
  ["M9", 241.928, 209.744],
  ["M9", 241.928, 215.744],
  ["M9", 241.928, 221.744],
  ["M9", 291.928, 9.744],
  ["M9", 291.928, 15.744],
  ["M9", 291.928, 21.744],
  ["M9", 291.928, 59.744],
  ["M9", 291.928, 65.744],
  ["M9", 291.928, 71.744],
  ["M9", 291.928, 109.744],
  ["M9", 291.928, 115.744],
  ["M9", 291.928, 121.744],
  ["M9", 291.928, 159.744],
  ["M9", 291.928, 165.744],
  ["M9", 291.928, 171.744],
  ["M9", 291.928, 209.744],
  ["M9", 291.928, 215.744],
  ["M9", 291.928, 221.744],
  ["M9", 341.928, 9.744],
  ["M9", 341.928, 15.744],
  ["M9", 341.928, 21.744],
  ["M9", 341.928, 59.744],
  ["M9", 341.928, 65.744],
  ["M9", 341.928, 71.744],
  ["M9", 341.928, 109.744],
  ["M9", 341.928, 115.744],
  ["M9", 341.928, 121.744],
  ["M9", 341.928, 159.744],
  ["M9", 341.928, 165.744],
  ["M9", 341.928, 171.744],
  ["M9", 341.928, 209.744],
  ["M9", 341.928, 215.744],
  ["M9", 341.928, 221.744],
  ["M9", 391.928, 9.744],
  ["M9", 391.928, 15.744],
  ["M9", 391.928, 21.744],
  ["M9", 391.928, 59.744],
  ["M9", 391.928, 65.744],
  ["M9", 391.928, 71.744],
  ["M9", 391.928, 109.744],
  ["M9", 391.928, 115.744],
  ["M9", 391.928, 121.744],
  ["M9", 391.928, 159.744],
  ["M9", 391.928, 165.744],
  ["M9", 391.928, 171.744],
  ["M9", 391.928, 209.744],
  ["M9", 391.928, 215.744],
  ["M9", 391.928, 221.744],
  ["M9", 441.928, 9.744],
  ["M9", 441.928, 15.744],
  ["M9", 441.928, 21.744],
  ["M9", 441.928, 59.744],
  ["M9", 441.928, 65.744],
  ["M9", 441.928, 71.744],
  ["M9", 441.928, 109.744],
  ["M9", 441.928, 115.744],
  ["M9", 441.928, 121.744],
  ["M9", 441.928, 159.744],
  ["M9", 441.928, 165.744],
  ["M9", 441.928, 171.744],
  ["M9", 441.928, 209.744],
  ["M9", 441.928, 215.744],
  ["M9", 441.928, 221.744],
]
sources.VSS = [
  ["M9", 16.928, 34.744],
  ["M9", 16.928, 40.744],
  ["M9", 16.928, 46.744],
  ["M9", 16.928, 84.744],
  ["M9", 16.928, 90.744],
  ["M9", 16.928, 96.744],
  ["M9", 16.928, 134.744],
  ["M9", 16.928, 140.744],
  ["M9", 16.928, 146.744],
  ["M9", 16.928, 184.744],
  ["M9", 16.928, 190.744],
  ["M9", 16.928, 196.744],
  ["M9", 16.928, 234.744],
  ["M9", 16.928, 240.744],
  ["M9", 16.928, 246.744],
  ["M9", 66.928, 34.744],
  ["M9", 66.928, 40.744],
  ["M9", 66.928, 46.744],
  ["M9", 66.928, 84.744],
  ["M9", 66.928, 90.744],
  ["M9", 66.928, 96.744],
  ["M9", 66.928, 134.744],
  ["M9", 66.928, 140.744],
  ["M9", 66.928, 146.744],
  ["M9", 66.928, 184.744],
  ["M9", 66.928, 190.744],
  ["M9", 66.928, 196.744],
  ["M9", 66.928, 234.744],
  ["M9", 66.928, 240.744],
  ["M9", 66.928, 246.744],
  ["M9", 116.928, 34.744],
  ["M9", 116.928, 40.744],
  ["M9", 116.928, 46.744],
  ["M9", 116.928, 84.744],
  ["M9", 116.928, 90.744],
  ["M9", 116.928, 96.744],
  ["M9", 116.928, 134.744],
  ["M9", 116.928, 140.744],
  ["M9", 116.928, 146.744],
  ["M9", 116.928, 184.744],
  ["M9", 116.928, 190.744],
  ["M9", 116.928, 196.744],
  ["M9", 116.928, 234.744],
  ["M9", 116.928, 240.744],
  ["M9", 116.928, 246.744],
  ["M9", 166.928, 34.744],
  ["M9", 166.928, 40.744],
  ["M9", 166.928, 46.744],
  ["M9", 166.928, 84.744],
  ["M9", 166.928, 90.744],
  ["M9", 166.928, 96.744],
  ["M9", 166.928, 134.744],
  ["M9", 166.928, 140.744],
  ["M9", 166.928, 146.744],
  ["M9", 166.928, 184.744],
  ["M9", 166.928, 190.744],
  ["M9", 166.928, 196.744],
  ["M9", 166.928, 234.744],
  ["M9", 166.928, 240.744],
  ["M9", 166.928, 246.744],
  ["M9", 216.928, 34.744],
  ["M9", 216.928, 40.744],
  ["M9", 216.928, 46.744],
  ["M9", 216.928, 84.744],
  ["M9", 216.928, 90.744],
  ["M9", 216.928, 96.744],
  ["M9", 216.928, 134.744],
  ["M9", 216.928, 140.744],
  ["M9", 216.928, 146.744],
  ["M9", 216.928, 184.744],
  ["M9", 216.928, 190.744],
  ["M9", 216.928, 196.744],
  ["M9", 216.928, 234.744],
  ["M9", 216.928, 240.744],
  ["M9", 216.928, 246.744],
  ["M9", 266.928, 34.744],
  ["M9", 266.928, 40.744],
  ["M9", 266.928, 46.744],
  ["M9", 266.928, 84.744],
  ["M9", 266.928, 90.744],
  ["M9", 266.928, 96.744],
  ["M9", 266.928, 134.744],
  ["M9", 266.928, 140.744],
  ["M9", 266.928, 146.744],
  ["M9", 266.928, 184.744],
  ["M9", 266.928, 190.744],
  ["M9", 266.928, 196.744],
  ["M9", 266.928, 234.744],
  ["M9", 266.928, 240.744],
  ["M9", 266.928, 246.744],
  ["M9", 316.928, 34.744],
  ["M9", 316.928, 40.744],
  ["M9", 316.928, 46.744],
  ["M9", 316.928, 84.744],
  ["M9", 316.928, 90.744],
  ["M9", 316.928, 96.744],
  ["M9", 316.928, 134.744],
  ["M9", 316.928, 140.744],
  ["M9", 316.928, 146.744],
  ["M9", 316.928, 184.744],
  ["M9", 316.928, 190.744],
  ["M9", 316.928, 196.744],
  ["M9", 316.928, 234.744],
  ["M9", 316.928, 240.744],
  ["M9", 316.928, 246.744],
  ["M9", 366.928, 34.744],
  ["M9", 366.928, 40.744],
  ["M9", 366.928, 46.744],
  ["M9", 366.928, 84.744],
  ["M9", 366.928, 90.744],
  ["M9", 366.928, 96.744],
  ["M9", 366.928, 134.744],
  ["M9", 366.928, 140.744],
  ["M9", 366.928, 146.744],
  ["M9", 366.928, 184.744],
  ["M9", 366.928, 190.744],
  ["M9", 366.928, 196.744],
  ["M9", 366.928, 234.744],
  ["M9", 366.928, 240.744],
  ["M9", 366.928, 246.744],
  ["M9", 416.928, 34.744],
  ["M9", 416.928, 40.744],
  ["M9", 416.928, 46.744],
  ["M9", 416.928, 84.744],
  ["M9", 416.928, 90.744],
  ["M9", 416.928, 96.744],
  ["M9", 416.928, 134.744],
  ["M9", 416.928, 140.744],
  ["M9", 416.928, 146.744],
  ["M9", 416.928, 184.744],
  ["M9", 416.928, 190.744],
  ["M9", 416.928, 196.744],
  ["M9", 416.928, 234.744],
  ["M9", 416.928, 240.744],
  ["M9", 416.928, 246.744],
  ["M9", 466.928, 34.744],
  ["M9", 466.928, 40.744],
  ["M9", 466.928, 46.744],
  ["M9", 466.928, 84.744],
  ["M9", 466.928, 90.744],
  ["M9", 466.928, 96.744],
  ["M9", 466.928, 134.744],
  ["M9", 466.928, 140.744],
  ["M9", 466.928, 146.744],
  ["M9", 466.928, 184.744],
  ["M9", 466.928, 190.744],
  ["M9", 466.928, 196.744],
  ["M9", 466.928, 234.744],
  ["M9", 466.928, 240.744],
  ["M9", 466.928, 246.744],
]
sources.VDDS = [
  ["M9", 341.928, 84.744],
  ["M9", 341.928, 90.744],
  ["M9", 341.928, 96.744],
]
