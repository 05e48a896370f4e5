# Bump feed points for the [power] table of the sign-off configuration, written by flow/floorplan_sq.py

[power]
sources.VDD = [
  ["M9", 11.596, 6.051],
  ["M9", 11.596, 12.051],
  ["M9", 11.596, 18.051],
  ["M9", 11.596, 56.051],
  ["M9", 11.596, 62.051],
  ["M9", 11.596, 68.051],
  ["M9", 11.596, 106.051],
  ["M9", 11.596, 112.051],
  ["M9", 11.596, 118.051],
  ["M9", 11.596, 156.051],
  ["M9", 11.596, 162.051],
  ["M9", 11.596, 168.051],
  ["M9", 11.596, 206.051],
  ["M9", 11.596, 212.051],
  ["M9", 11.596, 218.051],
  ["M9", 11.596, 256.051],
  ["M9", 11.596, 262.051],
  ["M9", 11.596, 268.051],
  ["M9", 11.596, 306.051],
  ["M9", 11.596, 312.051],
  ["M9", 11.596, 318.051],
  ["M9", 61.596, 6.051],
  ["M9", 61.596, 12.051],
  ["M9", 61.596, 18.051],
  ["M9", 61.596, 56.051],
  ["M9", 61.596, 62.051],
  ["M9", 61.596, 68.051],
  ["M9", 61.596, 106.051],
  ["M9", 61.596, 112.051],
  ["M9", 61.596, 118.051],
  ["M9", 61.596, 156.051],
  ["M9", 61.596, 162.051],
  ["M9", 61.596, 168.051],
  ["M9", 61.596, 206.051],
  ["M9", 61.596, 212.051],
  ["M9", 61.596, 218.051],
  ["M9", 61.596, 256.051],
  ["M9", 61.596, 262.051],
  ["M9", 61.596, 268.051],
  ["M9", 61.596, 306.051],
  ["M9", 61.596, 312.051],
  ["M9", 61.596, 318.051],
  ["M9", 111.596, 6.051],
  ["M9", 111.596, 12.051],
  ["M9", 111.596, 18.051],
  ["M9", 111.596, 56.051],
  ["M9", 111.596, 62.051],
  ["M9", 111.596, 68.051],
  ["M9", 111.596, 106.051],
  ["M9", 111.596, 112.051],
  ["M9", 111.596, 118.051],
  ["M9", 111.596, 156.051],
  ["M9", 111.596, 162.051],
  ["M9", 111.596, 168.051],
  ["M9", 111.596, 206.051],
  ["M9", 111.596, 212.051],
  ["M9", 111.596, 218.051],
  ["M9", 111.596, 256.051],
  ["M9", 111.596, 262.051],
  ["M9", 111.596, 268.051],
  ["M9", 111.596, 306.051],
  ["M9", 111.596, 312.051],
  ["M9", 111.596, 318.051],
  ["M9", 161.596, 6.051],
  ["M9", 161.596, 12.051],
  ["M9", 161.596, 18.051],
  ["M9", 161.596, 56.051],
  ["M9", 161.596, 62.051],
  ["M9", 161.596, 68.051],
  ["M9", 161.596, 106.051],
  ["M9", 161.596, 112.051],
  ["M9", 161.596, 118.051],
  ["M9", 161.596, 156.051],
  ["M9", 161.596, 162.051],
  ["M9", 161.596, 168.051],
  ["M9", 161.596, 206.051],
  ["M9", 161.596, 212.051],
  ["M9", 161.596, 218.051],
  ["M9", 161.596, 256.051],
  ["M9", 161.596, 262.051],
  ["M9", 161.596, 268.051],
  ["M9", 161.596, 306.051],
  ["M9", 161.596, 312.051],
  ["M9", 161.596, 318.051],
  ["M9", 211.596, 6.051],
  ["M9", 211.596, 12.051],
  ["M9", 211.596, 18.051],
  ["M9", 211.596, 56.051],
  ["M9", 211.596, 62.051],
  ["M9", 211.596, 68.051],
  ["M9", 211.596, 106.051],
  ["M9", 211.596, 112.051],
  ["M9", 211.596, 118.051],
  ["M9", 211.596, 156.051],
  ["M9", 211.596, 162.051],
  ["M9", 211.596, 168.051],
  ["M9", 211.596, 206.051],
  ["M9", 211.596, 212.051],
  ["M9", 211.596, 218.051],
  ["M9", 211.596, 256.051],
  ["M9", 211.596, 262.051],
  ["M9", 211.596, 268.051],
  ["M9", 211.596, 306.051],
  ["M9", 211.596, 312.051],
  ["M9", 211.596, 318.051],
  ["M9", 261.596, 6.051],
  ["M9", 261.596, 12.051],
  ["M9", 261.596, 18.051],
  ["M9", 261.596, 56.051],
  ["M9", 261.596, 62.051],
  ["M9", 261.596, 68.051],
  ["M9", 261.596, 156.051],
  ["M9", 261.596, 162.051],
  ["M9", 261.596, 168.051],
  ["M9", 261.596, 206.051],
  ["M9", 261.596, 212.051],
  ["M9", 261.596, 218.051],
  ["M9", 261.596, 256.051],
  ["M9", 261.596, 262.051],
  ["M9", 261.596, 268.051],
  ["M9", 261.596, 306.051],
  ["M9", 261.596, 312.051],
  ["M9", 261.596, 318.051],
  ["M9", 311.596, 6.051],
  ["M9", 311.596, 12.051],
  ["M9", 311.596, 18.051],
  ["M9", 311.596, 56.051],
  ["M9", 311.596, 62.051],
  ["M9", 311.596, 68.051],
  ["M9", 311.596, 106.051],
  ["M9", 311.596, 112.051],
  ["M9", 311.596, 118.051],
  ["M9", 311.596, 156.051],
  ["M9", 311.596, 162.051],
  ["M9", 311.596, 168.051],
  ["M9", 311.596, 206.051],
  ["M9", 311.596, 212.051],
  ["M9", 311.596, 218.051],
  ["M9", 311.596, 256.051],
  ["M9", 311.596, 262.051],
  ["M9", 311.596, 268.051],
  ["M9", 311.596, 306.051],
  ["M9", 311.596, 312.051],
  ["M9", 311.596, 318.051],
]
sources.VSS = [
  ["M9", 36.596, 31.051],
  ["M9", 36.596, 37.051],
  ["M9", 36.596, 43.051],
  ["M9", 36.596, 81.051],
  ["M9", 36.596, 87.051],
  ["M9", 36.596, 93.051],
  ["M9", 36.596, 131.051],
  ["M9", 36.596, 137.051],
  ["M9", 36.596, 143.051],
  ["M9", 36.596, 181.051],
  ["M9", 36.596, 187.051],
  ["M9", 36.596, 193.051],
  ["M9", 36.596, 231.051],
  ["M9", 36.596, 237.051],
  ["M9", 36.596, 243.051],
  ["M9", 36.596, 281.051],
  ["M9", 36.596, 287.051],
  ["M9", 36.596, 293.051],
  ["M9", 36.596, 331.051],
  ["M9", 36.596, 337.051],
  ["M9", 36.596, 343.051],
  ["M9", 86.596, 31.051],
  ["M9", 86.596, 37.051],
  ["M9", 86.596, 43.051],
  ["M9", 86.596, 81.051],
  ["M9", 86.596, 87.051],
  ["M9", 86.596, 93.051],
  ["M9", 86.596, 131.051],
  ["M9", 86.596, 137.051],
  ["M9", 86.596, 143.051],
  ["M9", 86.596, 181.051],
  ["M9", 86.596, 187.051],
  ["M9", 86.596, 193.051],
  ["M9", 86.596, 231.051],
  ["M9", 86.596, 237.051],
  ["M9", 86.596, 243.051],
  ["M9", 86.596, 281.051],
  ["M9", 86.596, 287.051],
  ["M9", 86.596, 293.051],
  ["M9", 86.596, 331.051],
  ["M9", 86.596, 337.051],
  ["M9", 86.596, 343.051],
  ["M9", 136.596, 31.051],
  ["M9", 136.596, 37.051],
  ["M9", 136.596, 43.051],
  ["M9", 136.596, 81.051],
  ["M9", 136.596, 87.051],
  ["M9", 136.596, 93.051],
  ["M9", 136.596, 131.051],
  ["M9", 136.596, 137.051],
  ["M9", 136.596, 143.051],
  ["M9", 136.596, 181.051],
  ["M9", 136.596, 187.051],
  ["M9", 136.596, 193.051],
  ["M9", 136.596, 231.051],
  ["M9", 136.596, 237.051],
  ["M9", 136.596, 243.051],
  ["M9", 136.596, 281.051],
  ["M9", 136.596, 287.051],
  ["M9", 136.596, 293.051],
  ["M9", 136.596, 331.051],
  ["M9", 136.596, 337.051],
  ["M9", 136.596, 343.051],
  ["M9", 186.596, 31.051],
  ["M9", 186.596, 37.051],
  ["M9", 186.596, 43.051],
  ["M9", 186.596, 81.051],
  ["M9", 186.596, 87.051],
  ["M9", 186.596, 93.051],
  ["M9", 186.596, 131.051],
  ["M9", 186.596, 137.051],
  ["M9", 186.596, 143.051],
  ["M9", 186.596, 181.051],
  ["M9", 186.596, 187.051],
  ["M9", 186.596, 193.051],
  ["M9", 186.596, 231.051],
  ["M9", 186.596, 237.051],
  ["M9", 186.596, 243.051],
  ["M9", 186.596, 281.051],
  ["M9", 186.596, 287.051],
  ["M9", 186.596, 293.051],
  ["M9", 186.596, 331.051],
  ["M9", 186.596, 337.051],
  ["M9", 186.596, 343.051],
  ["M9", 236.596, 31.051],
  ["M9", 236.596, 37.051],
  ["M9", 236.596, 43.051],
  ["M9", 236.596, 81.051],
  ["M9", 236.596, 87.051],
  ["M9", 236.596, 93.051],
  ["M9", 236.596, 181.051],
  ["M9", 236.596, 187.051],
  ["M9", 236.596, 193.051],
  ["M9", 236.596, 231.051],
  ["M9", 236.596, 237.051],
  ["M9", 236.596, 243.051],
  ["M9", 236.596, 281.051],
  ["M9", 236.596, 287.051],
  ["M9", 236.596, 293.051],
  ["M9", 236.596, 331.051],
  ["M9", 236.596, 337.051],
  ["M9", 236.596, 343.051],
  ["M9", 286.596, 31.051],
  ["M9", 286.596, 37.051],
  ["M9", 286.596, 43.051],
  ["M9", 286.596, 81.051],
  ["M9", 286.596, 87.051],
  ["M9", 286.596, 93.051],
  ["M9", 286.596, 131.051],
  ["M9", 286.596, 137.051],
  ["M9", 286.596, 143.051],
  ["M9", 286.596, 181.051],
  ["M9", 286.596, 187.051],
  ["M9", 286.596, 193.051],
  ["M9", 286.596, 231.051],
  ["M9", 286.596, 237.051],
  ["M9", 286.596, 243.051],
  ["M9", 286.596, 281.051],
  ["M9", 286.596, 287.051],
  ["M9", 286.596, 293.051],
  ["M9", 286.596, 331.051],
  ["M9", 286.596, 337.051],
  ["M9", 286.596, 343.051],
  ["M9", 336.596, 31.051],
  ["M9", 336.596, 37.051],
  ["M9", 336.596, 43.051],
  ["M9", 336.596, 81.051],
  ["M9", 336.596, 87.051],
  ["M9", 336.596, 93.051],
  ["M9", 336.596, 131.051],
  ["M9", 336.596, 137.051],
  ["M9", 336.596, 143.051],
  ["M9", 336.596, 181.051],
  ["M9", 336.596, 187.051],
  ["M9", 336.596, 193.051],
  ["M9", 336.596, 231.051],
  ["M9", 336.596, 237.051],
  ["M9", 336.596, 243.051],
  ["M9", 336.596, 281.051],
  ["M9", 336.596, 287.051],
  ["M9", 336.596, 293.051],
  ["M9", 336.596, 331.051],
  ["M9", 336.596, 337.051],
  ["M9", 336.596, 343.051],
]
sources.VDDS = [
  ["M9", 249.096, 118.551],
  ["M9", 249.096, 124.551],
  ["M9", 249.096, 130.551],
]
