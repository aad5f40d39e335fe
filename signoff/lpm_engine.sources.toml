# Copied from build/lpm_engine/power_sources.toml by make sources-engine
# Bump feed points of lpm_engine, written by flow/lpm_engine/pdn.tcl
[power.sources]
VDD = [
  ["M9", 35.860, 28.950],
  ["M9", 35.860, 30.950],
  ["M9", 35.860, 32.950],
  ["M9", 35.860, 34.950],
  ["M9", 35.860, 36.950],
  ["M9", 35.860, 38.950],
  ["M9", 35.860, 40.950],
  ["M9", 29.610, 28.950],
  ["M9", 29.610, 30.950],
  ["M9", 29.610, 32.950],
  ["M9", 29.610, 34.950],
  ["M9", 29.610, 36.950],
  ["M9", 29.610, 38.950],
  ["M9", 29.610, 40.950],
  ["M9", 35.860, 128.950],
  ["M9", 35.860, 130.950],
  ["M9", 35.860, 132.950],
  ["M9", 35.860, 134.950],
  ["M9", 35.860, 136.950],
  ["M9", 35.860, 138.950],
  ["M9", 35.860, 140.950],
  ["M9", 29.610, 128.950],
  ["M9", 29.610, 130.950],
  ["M9", 29.610, 132.950],
  ["M9", 29.610, 134.950],
  ["M9", 29.610, 136.950],
  ["M9", 29.610, 138.950],
  ["M9", 29.610, 140.950],
  ["M9", 35.860, 228.950],
  ["M9", 35.860, 230.950],
  ["M9", 35.860, 232.950],
  ["M9", 35.860, 234.950],
  ["M9", 35.860, 236.950],
  ["M9", 35.860, 238.950],
  ["M9", 35.860, 240.950],
  ["M9", 29.610, 228.950],
  ["M9", 29.610, 230.950],
  ["M9", 29.610, 232.950],
  ["M9", 29.610, 234.950],
  ["M9", 29.610, 236.950],
  ["M9", 29.610, 238.950],
  ["M9", 29.610, 240.950],
  ["M9", 35.860, 328.950],
  ["M9", 35.860, 330.950],
  ["M9", 35.860, 332.950],
  ["M9", 35.860, 334.950],
  ["M9", 35.860, 336.950],
  ["M9", 35.860, 338.950],
  ["M9", 35.860, 340.950],
  ["M9", 29.610, 328.950],
  ["M9", 29.610, 330.950],
  ["M9", 29.610, 332.950],
  ["M9", 29.610, 334.950],
  ["M9", 29.610, 336.950],
  ["M9", 29.610, 338.950],
  ["M9", 29.610, 340.950],
  ["M9", 85.860, 78.950],
  ["M9", 85.860, 80.950],
  ["M9", 85.860, 82.950],
  ["M9", 85.860, 84.950],
  ["M9", 85.860, 86.950],
  ["M9", 85.860, 88.950],
  ["M9", 85.860, 90.950],
  ["M9", 79.610, 78.950],
  ["M9", 79.610, 80.950],
  ["M9", 79.610, 82.950],
  ["M9", 79.610, 84.950],
  ["M9", 79.610, 86.950],
  ["M9", 79.610, 88.950],
  ["M9", 79.610, 90.950],
  ["M9", 85.860, 178.950],
  ["M9", 85.860, 180.950],
  ["M9", 85.860, 182.950],
  ["M9", 85.860, 184.950],
  ["M9", 85.860, 186.950],
  ["M9", 85.860, 188.950],
  ["M9", 85.860, 190.950],
  ["M9", 79.610, 178.950],
  ["M9", 79.610, 180.950],
  ["M9", 79.610, 182.950],
  ["M9", 79.610, 184.950],
  ["M9", 79.610, 186.950],
  ["M9", 79.610, 188.950],
  ["M9", 79.610, 190.950],
  ["M9", 85.860, 278.950],
  ["M9", 85.860, 280.950],
  ["M9", 85.860, 282.950],
  ["M9", 85.860, 284.950],
  ["M9", 85.860, 286.950],
  ["M9", 85.860, 288.950],
  ["M9", 85.860, 290.950],
  ["M9", 79.610, 278.950],
  ["M9", 79.610, 280.950],
  ["M9", 79.610, 282.950],
  ["M9", 79.610, 284.950],
  ["M9", 79.610, 286.950],
  ["M9", 79.610, 288.950],
  ["M9", 79.610, 290.950],
  ["M9", 135.860, 28.950],
  ["M9", 135.860, 30.950],
  ["M9", 135.860, 32.950],
  ["M9", 135.860, 34.950],
  ["M9", 135.860, 36.950],
  ["M9", 135.860, 38.950],
  ["M9", 135.860, 40.950],
  ["M9", 129.610, 28.950],
  ["M9", 129.610, 30.950],
  ["M9", 129.610, 32.950],
  ["M9", 129.610, 34.950],
  ["M9", 129.610, 36.950],
  ["M9", 129.610, 38.950],
  ["M9", 129.610, 40.950],
  ["M9", 135.860, 128.950],
  ["M9", 135.860, 130.950],
  ["M9", 135.860, 132.950],
  ["M9", 135.860, 134.950],
  ["M9", 135.860, 136.950],
  ["M9", 135.860, 138.950],
  ["M9", 135.860, 140.950],
  ["M9", 129.610, 128.950],
  ["M9", 129.610, 130.950],
  ["M9", 129.610, 132.950],
  ["M9", 129.610, 134.950],
  ["M9", 129.610, 136.950],
  ["M9", 129.610, 138.950],
  ["M9", 129.610, 140.950],
  ["M9", 135.860, 228.950],
  ["M9", 135.860, 230.950],
  ["M9", 135.860, 232.950],
  ["M9", 135.860, 234.950],
  ["M9", 135.860, 236.950],
  ["M9", 135.860, 238.950],
  ["M9", 135.860, 240.950],
  ["M9", 129.610, 228.950],
  ["M9", 129.610, 230.950],
  ["M9", 129.610, 232.950],
  ["M9", 129.610, 234.950],
  ["M9", 129.610, 236.950],
  ["M9", 129.610, 238.950],
  ["M9", 129.610, 240.950],
  ["M9", 135.860, 328.950],
  ["M9", 135.860, 330.950],
  ["M9", 135.860, 332.950],
  ["M9", 135.860, 334.950],
  ["M9", 135.860, 336.950],
  ["M9", 135.860, 338.950],
  ["M9", 135.860, 340.950],
  ["M9", 129.610, 328.950],
  ["M9", 129.610, 330.950],
  ["M9", 129.610, 332.950],
  ["M9", 129.610, 334.950],
  ["M9", 129.610, 336.950],
  ["M9", 129.610, 338.950],
  ["M9", 129.610, 340.950],
  ["M9", 185.860, 78.950],
  ["M9", 185.860, 80.950],
  ["M9", 185.860, 82.950],
  ["M9", 185.860, 84.950],
  ["M9", 185.860, 86.950],
  ["M9", 185.860, 88.950],
  ["M9", 185.860, 90.950],
  ["M9", 179.610, 78.950],
  ["M9", 179.610, 80.950],
  ["M9", 179.610, 82.950],
  ["M9", 179.610, 84.950],
  ["M9", 179.610, 86.950],
  ["M9", 179.610, 88.950],
  ["M9", 179.610, 90.950],
  ["M9", 185.860, 178.950],
  ["M9", 185.860, 180.950],
  ["M9", 185.860, 182.950],
  ["M9", 185.860, 184.950],
  ["M9", 185.860, 186.950],
  ["M9", 185.860, 188.950],
  ["M9", 185.860, 190.950],
  ["M9", 179.610, 178.950],
  ["M9", 179.610, 180.950],
  ["M9", 179.610, 182.950],
  ["M9", 179.610, 184.950],
  ["M9", 179.610, 186.950],
  ["M9", 179.610, 188.950],
  ["M9", 179.610, 190.950],
  ["M9", 185.860, 278.950],
  ["M9", 185.860, 280.950],
  ["M9", 185.860, 282.950],
  ["M9", 185.860, 284.950],
  ["M9", 185.860, 286.950],
  ["M9", 185.860, 288.950],
  ["M9", 185.860, 290.950],
  ["M9", 179.610, 278.950],
  ["M9", 179.610, 280.950],
  ["M9", 179.610, 282.950],
  ["M9", 179.610, 284.950],
  ["M9", 179.610, 286.950],
  ["M9", 179.610, 288.950],
  ["M9", 179.610, 290.950],
  ["M9", 235.860, 28.950],
  ["M9", 235.860, 30.950],
  ["M9", 235.860, 32.950],
  ["M9", 235.860, 34.950],
  ["M9", 235.860, 36.950],
  ["M9", 235.860, 38.950],
  ["M9", 235.860, 40.950],
  ["M9", 229.610, 28.950],
  ["M9", 229.610, 30.950],
  ["M9", 229.610, 32.950],
  ["M9", 229.610, 34.950],
  ["M9", 229.610, 36.950],
  ["M9", 229.610, 38.950],
  ["M9", 229.610, 40.950],
  ["M9", 235.860, 128.950],
  ["M9", 235.860, 130.950],
  ["M9", 235.860, 132.950],
  ["M9", 235.860, 134.950],
  ["M9", 235.860, 136.950],
  ["M9", 235.860, 138.950],
  ["M9", 235.860, 140.950],
  ["M9", 229.610, 128.950],
  ["M9", 229.610, 130.950],
  ["M9", 229.610, 132.950],
  ["M9", 229.610, 134.950],
  ["M9", 229.610, 136.950],
  ["M9", 229.610, 138.950],
  ["M9", 229.610, 140.950],
  ["M9", 235.860, 228.950],
  ["M9", 235.860, 230.950],
  ["M9", 235.860, 232.950],
  ["M9", 235.860, 234.950],
  ["M9", 235.860, 236.950],
  ["M9", 235.860, 238.950],
  ["M9", 235.860, 240.950],
  ["M9", 229.610, 228.950],
  ["M9", 229.610, 230.950],
  ["M9", 229.610, 232.950],
  ["M9", 229.610, 234.950],
  ["M9", 229.610, 236.950],
  ["M9", 229.610, 238.950],
  ["M9", 229.610, 240.950],
  ["M9", 235.860, 328.950],
  ["M9", 235.860, 330.950],
  ["M9", 235.860, 332.950],
  ["M9", 235.860, 334.950],
  ["M9", 235.860, 336.950],
  ["M9", 235.860, 338.950],
  ["M9", 235.860, 340.950],
  ["M9", 229.610, 328.950],
  ["M9", 229.610, 330.950],
  ["M9", 229.610, 332.950],
  ["M9", 229.610, 334.950],
  ["M9", 229.610, 336.950],
  ["M9", 229.610, 338.950],
  ["M9", 229.610, 340.950],
  ["M9", 285.860, 78.950],
  ["M9", 285.860, 80.950],
  ["M9", 285.860, 82.950],
  ["M9", 285.860, 84.950],
  ["M9", 285.860, 86.950],
  ["M9", 285.860, 88.950],
  ["M9", 285.860, 90.950],
  ["M9", 279.610, 78.950],
  ["M9", 279.610, 80.950],
  ["M9", 279.610, 82.950],
  ["M9", 279.610, 84.950],
  ["M9", 279.610, 86.950],
  ["M9", 279.610, 88.950],
  ["M9", 279.610, 90.950],
  ["M9", 285.860, 178.950],
  ["M9", 285.860, 180.950],
  ["M9", 285.860, 182.950],
  ["M9", 285.860, 184.950],
  ["M9", 285.860, 186.950],
  ["M9", 285.860, 188.950],
  ["M9", 285.860, 190.950],
  ["M9", 279.610, 178.950],
  ["M9", 279.610, 180.950],
  ["M9", 279.610, 182.950],
  ["M9", 279.610, 184.950],
  ["M9", 279.610, 186.950],
  ["M9", 279.610, 188.950],
  ["M9", 279.610, 190.950],
  ["M9", 285.860, 278.950],
  ["M9", 285.860, 280.950],
  ["M9", 285.860, 282.950],
  ["M9", 285.860, 284.950],
  ["M9", 285.860, 286.950],
  ["M9", 285.860, 288.950],
  ["M9", 285.860, 290.950],
  ["M9", 279.610, 278.950],
  ["M9", 279.610, 280.950],
  ["M9", 279.610, 282.950],
  ["M9", 279.610, 284.950],
  ["M9", 279.610, 286.950],
  ["M9", 279.610, 288.950],
  ["M9", 279.610, 290.950],
  ["M9", 335.860, 28.950],
  ["M9", 335.860, 30.950],
  ["M9", 335.860, 32.950],
  ["M9", 335.860, 34.950],
  ["M9", 335.860, 36.950],
  ["M9", 335.860, 38.950],
  ["M9", 335.860, 40.950],
  ["M9", 329.610, 28.950],
  ["M9", 329.610, 30.950],
  ["M9", 329.610, 32.950],
  ["M9", 329.610, 34.950],
  ["M9", 329.610, 36.950],
  ["M9", 329.610, 38.950],
  ["M9", 329.610, 40.950],
  ["M9", 335.860, 128.950],
  ["M9", 335.860, 130.950],
  ["M9", 335.860, 132.950],
  ["M9", 335.860, 134.950],
  ["M9", 335.860, 136.950],
  ["M9", 335.860, 138.950],
  ["M9", 335.860, 140.950],
  ["M9", 329.610, 128.950],
  ["M9", 329.610, 130.950],
  ["M9", 329.610, 132.950],
  ["M9", 329.610, 134.950],
  ["M9", 329.610, 136.950],
  ["M9", 329.610, 138.950],
  ["M9", 329.610, 140.950],
  ["M9", 335.860, 228.950],
  ["M9", 335.860, 230.950],
  ["M9", 335.860, 232.950],
  ["M9", 335.860, 234.950],
  ["M9", 335.860, 236.950],
  ["M9", 335.860, 238.950],
  ["M9", 335.860, 240.950],
  ["M9", 329.610, 228.950],
  ["M9", 329.610, 230.950],
  ["M9", 329.610, 232.950],
  ["M9", 329.610, 234.950],
  ["M9", 329.610, 236.950],
  ["M9", 329.610, 238.950],
  ["M9", 329.610, 240.950],
  ["M9", 335.860, 328.950],
  ["M9", 335.860, 330.950],
  ["M9", 335.860, 332.950],
  ["M9", 335.860, 334.950],
  ["M9", 335.860, 336.950],
  ["M9", 335.860, 338.950],
  ["M9", 335.860, 340.950],
  ["M9", 329.610, 328.950],
  ["M9", 329.610, 330.950],
  ["M9", 329.610, 332.950],
  ["M9", 329.610, 334.950],
  ["M9", 329.610, 336.950],
  ["M9", 329.610, 338.950],
  ["M9", 329.610, 340.950],
  ["M9", 385.860, 78.950],
  ["M9", 385.860, 80.950],
  ["M9", 385.860, 82.950],
  ["M9", 385.860, 84.950],
  ["M9", 385.860, 86.950],
  ["M9", 385.860, 88.950],
  ["M9", 385.860, 90.950],
  ["M9", 379.610, 78.950],
  ["M9", 379.610, 80.950],
  ["M9", 379.610, 82.950],
  ["M9", 379.610, 84.950],
  ["M9", 379.610, 86.950],
  ["M9", 379.610, 88.950],
  ["M9", 379.610, 90.950],
  ["M9", 385.860, 178.950],
  ["M9", 385.860, 180.950],
  ["M9", 385.860, 182.950],
  ["M9", 385.860, 184.950],
  ["M9", 385.860, 186.950],
  ["M9", 385.860, 188.950],
  ["M9", 385.860, 190.950],
  ["M9", 379.610, 178.950],
  ["M9", 379.610, 180.950],
  ["M9", 379.610, 182.950],
  ["M9", 379.610, 184.950],
  ["M9", 379.610, 186.950],
  ["M9", 379.610, 188.950],
  ["M9", 379.610, 190.950],
  ["M9", 385.860, 278.950],
  ["M9", 385.860, 280.950],
  ["M9", 385.860, 282.950],
  ["M9", 385.860, 284.950],
  ["M9", 385.860, 286.950],
  ["M9", 385.860, 288.950],
  ["M9", 385.860, 290.950],
  ["M9", 379.610, 278.950],
  ["M9", 379.610, 280.950],
  ["M9", 379.610, 282.950],
  ["M9", 379.610, 284.950],
  ["M9", 379.610, 286.950],
  ["M9", 379.610, 288.950],
  ["M9", 379.610, 290.950],
]
VSS = [
  ["M9", 32.734, 78.950],
  ["M9", 32.734, 80.950],
  ["M9", 32.734, 82.950],
  ["M9", 32.734, 84.950],
  ["M9", 32.734, 86.950],
  ["M9", 32.734, 88.950],
  ["M9", 32.734, 90.950],
  ["M9", 26.484, 78.950],
  ["M9", 26.484, 80.950],
  ["M9", 26.484, 82.950],
  ["M9", 26.484, 84.950],
  ["M9", 26.484, 86.950],
  ["M9", 26.484, 88.950],
  ["M9", 26.484, 90.950],
  ["M9", 32.734, 178.950],
  ["M9", 32.734, 180.950],
  ["M9", 32.734, 182.950],
  ["M9", 32.734, 184.950],
  ["M9", 32.734, 186.950],
  ["M9", 32.734, 188.950],
  ["M9", 32.734, 190.950],
  ["M9", 26.484, 178.950],
  ["M9", 26.484, 180.950],
  ["M9", 26.484, 182.950],
  ["M9", 26.484, 184.950],
  ["M9", 26.484, 186.950],
  ["M9", 26.484, 188.950],
  ["M9", 26.484, 190.950],
  ["M9", 32.734, 278.950],
  ["M9", 32.734, 280.950],
  ["M9", 32.734, 282.950],
  ["M9", 32.734, 284.950],
  ["M9", 32.734, 286.950],
  ["M9", 32.734, 288.950],
  ["M9", 32.734, 290.950],
  ["M9", 26.484, 278.950],
  ["M9", 26.484, 280.950],
  ["M9", 26.484, 282.950],
  ["M9", 26.484, 284.950],
  ["M9", 26.484, 286.950],
  ["M9", 26.484, 288.950],
  ["M9", 26.484, 290.950],
  ["M9", 82.734, 28.950],
  ["M9", 82.734, 30.950],
  ["M9", 82.734, 32.950],
  ["M9", 82.734, 34.950],
  ["M9", 82.734, 36.950],
  ["M9", 82.734, 38.950],
  ["M9", 82.734, 40.950],
  ["M9", 76.484, 28.950],
  ["M9", 76.484, 30.950],
  ["M9", 76.484, 32.950],
  ["M9", 76.484, 34.950],
  ["M9", 76.484, 36.950],
  ["M9", 76.484, 38.950],
  ["M9", 76.484, 40.950],
  ["M9", 82.734, 128.950],
  ["M9", 82.734, 130.950],
  ["M9", 82.734, 132.950],
  ["M9", 82.734, 134.950],
  ["M9", 82.734, 136.950],
  ["M9", 82.734, 138.950],
  ["M9", 82.734, 140.950],
  ["M9", 76.484, 128.950],
  ["M9", 76.484, 130.950],
  ["M9", 76.484, 132.950],
  ["M9", 76.484, 134.950],
  ["M9", 76.484, 136.950],
  ["M9", 76.484, 138.950],
  ["M9", 76.484, 140.950],
  ["M9", 82.734, 228.950],
  ["M9", 82.734, 230.950],
  ["M9", 82.734, 232.950],
  ["M9", 82.734, 234.950],
  ["M9", 82.734, 236.950],
  ["M9", 82.734, 238.950],
  ["M9", 82.734, 240.950],
  ["M9", 76.484, 228.950],
  ["M9", 76.484, 230.950],
  ["M9", 76.484, 232.950],
  ["M9", 76.484, 234.950],
  ["M9", 76.484, 236.950],
  ["M9", 76.484, 238.950],
  ["M9", 76.484, 240.950],
  ["M9", 82.734, 328.950],
  ["M9", 82.734, 330.950],
  ["M9", 82.734, 332.950],
  ["M9", 82.734, 334.950],
  ["M9", 82.734, 336.950],
  ["M9", 82.734, 338.950],
  ["M9", 82.734, 340.950],
  ["M9", 76.484, 328.950],
  ["M9", 76.484, 330.950],
  ["M9", 76.484, 332.950],
  ["M9", 76.484, 334.950],
  ["M9", 76.484, 336.950],
  ["M9", 76.484, 338.950],
  ["M9", 76.484, 340.950],
  ["M9", 132.734, 78.950],
  ["M9", 132.734, 80.950],
  ["M9", 132.734, 82.950],
  ["M9", 132.734, 84.950],
  ["M9", 132.734, 86.950],
  ["M9", 132.734, 88.950],
  ["M9", 132.734, 90.950],
  ["M9", 126.484, 78.950],
  ["M9", 126.484, 80.950],
  ["M9", 126.484, 82.950],
  ["M9", 126.484, 84.950],
  ["M9", 126.484, 86.950],
  ["M9", 126.484, 88.950],
  ["M9", 126.484, 90.950],
  ["M9", 132.734, 178.950],
  ["M9", 132.734, 180.950],
  ["M9", 132.734, 182.950],
  ["M9", 132.734, 184.950],
  ["M9", 132.734, 186.950],
  ["M9", 132.734, 188.950],
  ["M9", 132.734, 190.950],
  ["M9", 126.484, 178.950],
  ["M9", 126.484, 180.950],
  ["M9", 126.484, 182.950],
  ["M9", 126.484, 184.950],
  ["M9", 126.484, 186.950],
  ["M9", 126.484, 188.950],
  ["M9", 126.484, 190.950],
  ["M9", 132.734, 278.950],
  ["M9", 132.734, 280.950],
  ["M9", 132.734, 282.950],
  ["M9", 132.734, 284.950],
  ["M9", 132.734, 286.950],
  ["M9", 132.734, 288.950],
  ["M9", 132.734, 290.950],
  ["M9", 126.484, 278.950],
  ["M9", 126.484, 280.950],
  ["M9", 126.484, 282.950],
  ["M9", 126.484, 284.950],
  ["M9", 126.484, 286.950],
  ["M9", 126.484, 288.950],
  ["M9", 126.484, 290.950],
  ["M9", 182.734, 28.950],
  ["M9", 182.734, 30.950],
  ["M9", 182.734, 32.950],
  ["M9", 182.734, 34.950],
  ["M9", 182.734, 36.950],
  ["M9", 182.734, 38.950],
  ["M9", 182.734, 40.950],
  ["M9", 176.484, 28.950],
  ["M9", 176.484, 30.950],
  ["M9", 176.484, 32.950],
  ["M9", 176.484, 34.950],
  ["M9", 176.484, 36.950],
  ["M9", 176.484, 38.950],
  ["M9", 176.484, 40.950],
  ["M9", 182.734, 128.950],
  ["M9", 182.734, 130.950],
  ["M9", 182.734, 132.950],
  ["M9", 182.734, 134.950],
  ["M9", 182.734, 136.950],
  ["M9", 182.734, 138.950],
  ["M9", 182.734, 140.950],
  ["M9", 176.484, 128.950],
  ["M9", 176.484, 130.950],
  ["M9", 176.484, 132.950],
  ["M9", 176.484, 134.950],
  ["M9", 176.484, 136.950],
  ["M9", 176.484, 138.950],
  ["M9", 176.484, 140.950],
  ["M9", 182.734, 228.950],
  ["M9", 182.734, 230.950],
  ["M9", 182.734, 232.950],
  ["M9", 182.734, 234.950],
  ["M9", 182.734, 236.950],
  ["M9", 182.734, 238.950],
  ["M9", 182.734, 240.950],
  ["M9", 176.484, 228.950],
  ["M9", 176.484, 230.950],
  ["M9", 176.484, 232.950],
  ["M9", 176.484, 234.950],
  ["M9", 176.484, 236.950],
  ["M9", 176.484, 238.950],
  ["M9", 176.484, 240.950],
  ["M9", 182.734, 328.950],
  ["M9", 182.734, 330.950],
  ["M9", 182.734, 332.950],
  ["M9", 182.734, 334.950],
  ["M9", 182.734, 336.950],
  ["M9", 182.734, 338.950],
  ["M9", 182.734, 340.950],
  ["M9", 176.484, 328.950],
  ["M9", 176.484, 330.950],
  ["M9", 176.484, 332.950],
  ["M9", 176.484, 334.950],
  ["M9", 176.484, 336.950],
  ["M9", 176.484, 338.950],
  ["M9", 176.484, 340.950],
  ["M9", 232.734, 78.950],
  ["M9", 232.734, 80.950],
  ["M9", 232.734, 82.950],
  ["M9", 232.734, 84.950],
  ["M9", 232.734, 86.950],
  ["M9", 232.734, 88.950],
  ["M9", 232.734, 90.950],
  ["M9", 226.484, 78.950],
  ["M9", 226.484, 80.950],
  ["M9", 226.484, 82.950],
  ["M9", 226.484, 84.950],
  ["M9", 226.484, 86.950],
  ["M9", 226.484, 88.950],
  ["M9", 226.484, 90.950],
  ["M9", 232.734, 178.950],
  ["M9", 232.734, 180.950],
  ["M9", 232.734, 182.950],
  ["M9", 232.734, 184.950],
  ["M9", 232.734, 186.950],
  ["M9", 232.734, 188.950],
  ["M9", 232.734, 190.950],
  ["M9", 226.484, 178.950],
  ["M9", 226.484, 180.950],
  ["M9", 226.484, 182.950],
  ["M9", 226.484, 184.950],
  ["M9", 226.484, 186.950],
  ["M9", 226.484, 188.950],
  ["M9", 226.484, 190.950],
  ["M9", 232.734, 278.950],
  ["M9", 232.734, 280.950],
  ["M9", 232.734, 282.950],
  ["M9", 232.734, 284.950],
  ["M9", 232.734, 286.950],
  ["M9", 232.734, 288.950],
  ["M9", 232.734, 290.950],
  ["M9", 226.484, 278.950],
  ["M9", 226.484, 280.950],
  ["M9", 226.484, 282.950],
  ["M9", 226.484, 284.950],
  ["M9", 226.484, 286.950],
  ["M9", 226.484, 288.950],
  ["M9", 226.484, 290.950],
  ["M9", 282.734, 28.950],
  ["M9", 282.734, 30.950],
  ["M9", 282.734, 32.950],
  ["M9", 282.734, 34.950],
  ["M9", 282.734, 36.950],
  ["M9", 282.734, 38.950],
  ["M9", 282.734, 40.950],
  ["M9", 276.484, 28.950],
  ["M9", 276.484, 30.950],
  ["M9", 276.484, 32.950],
  ["M9", 276.484, 34.950],
  ["M9", 276.484, 36.950],
  ["M9", 276.484, 38.950],
  ["M9", 276.484, 40.950],
  ["M9", 282.734, 128.950],
  ["M9", 282.734, 130.950],
  ["M9", 282.734, 132.950],
  ["M9", 282.734, 134.950],
  ["M9", 282.734, 136.950],
  ["M9", 282.734, 138.950],
  ["M9", 282.734, 140.950],
  ["M9", 276.484, 128.950],
  ["M9", 276.484, 130.950],
  ["M9", 276.484, 132.950],
  ["M9", 276.484, 134.950],
  ["M9", 276.484, 136.950],
  ["M9", 276.484, 138.950],
  ["M9", 276.484, 140.950],
  ["M9", 282.734, 228.950],
  ["M9", 282.734, 230.950],
  ["M9", 282.734, 232.950],
  ["M9", 282.734, 234.950],
  ["M9", 282.734, 236.950],
  ["M9", 282.734, 238.950],
  ["M9", 282.734, 240.950],
  ["M9", 276.484, 228.950],
  ["M9", 276.484, 230.950],
  ["M9", 276.484, 232.950],
  ["M9", 276.484, 234.950],
  ["M9", 276.484, 236.950],
  ["M9", 276.484, 238.950],
  ["M9", 276.484, 240.950],
  ["M9", 282.734, 328.950],
  ["M9", 282.734, 330.950],
  ["M9", 282.734, 332.950],
  ["M9", 282.734, 334.950],
  ["M9", 282.734, 336.950],
  ["M9", 282.734, 338.950],
  ["M9", 282.734, 340.950],
  ["M9", 276.484, 328.950],
  ["M9", 276.484, 330.950],
  ["M9", 276.484, 332.950],
  ["M9", 276.484, 334.950],
  ["M9", 276.484, 336.950],
  ["M9", 276.484, 338.950],
  ["M9", 276.484, 340.950],
  ["M9", 332.734, 78.950],
  ["M9", 332.734, 80.950],
  ["M9", 332.734, 82.950],
  ["M9", 332.734, 84.950],
  ["M9", 332.734, 86.950],
  ["M9", 332.734, 88.950],
  ["M9", 332.734, 90.950],
  ["M9", 326.484, 78.950],
  ["M9", 326.484, 80.950],
  ["M9", 326.484, 82.950],
  ["M9", 326.484, 84.950],
  ["M9", 326.484, 86.950],
  ["M9", 326.484, 88.950],
  ["M9", 326.484, 90.950],
  ["M9", 332.734, 178.950],
  ["M9", 332.734, 180.950],
  ["M9", 332.734, 182.950],
  ["M9", 332.734, 184.950],
  ["M9", 332.734, 186.950],
  ["M9", 332.734, 188.950],
  ["M9", 332.734, 190.950],
  ["M9", 326.484, 178.950],
  ["M9", 326.484, 180.950],
  ["M9", 326.484, 182.950],
  ["M9", 326.484, 184.950],
  ["M9", 326.484, 186.950],
  ["M9", 326.484, 188.950],
  ["M9", 326.484, 190.950],
  ["M9", 332.734, 278.950],
  ["M9", 332.734, 280.950],
  ["M9", 332.734, 282.950],
  ["M9", 332.734, 284.950],
  ["M9", 332.734, 286.950],
  ["M9", 332.734, 288.950],
  ["M9", 332.734, 290.950],
  ["M9", 326.484, 278.950],
  ["M9", 326.484, 280.950],
  ["M9", 326.484, 282.950],
  ["M9", 326.484, 284.950],
  ["M9", 326.484, 286.950],
  ["M9", 326.484, 288.950],
  ["M9", 326.484, 290.950],
  ["M9", 382.734, 28.950],
  ["M9", 382.734, 30.950],
  ["M9", 382.734, 32.950],
  ["M9", 382.734, 34.950],
  ["M9", 382.734, 36.950],
  ["M9", 382.734, 38.950],
  ["M9", 382.734, 40.950],
  ["M9", 376.484, 28.950],
  ["M9", 376.484, 30.950],
  ["M9", 376.484, 32.950],
  ["M9", 376.484, 34.950],
  ["M9", 376.484, 36.950],
  ["M9", 376.484, 38.950],
  ["M9", 376.484, 40.950],
  ["M9", 382.734, 128.950],
  ["M9", 382.734, 130.950],
  ["M9", 382.734, 132.950],
  ["M9", 382.734, 134.950],
  ["M9", 382.734, 136.950],
  ["M9", 382.734, 138.950],
  ["M9", 382.734, 140.950],
  ["M9", 376.484, 128.950],
  ["M9", 376.484, 130.950],
  ["M9", 376.484, 132.950],
  ["M9", 376.484, 134.950],
  ["M9", 376.484, 136.950],
  ["M9", 376.484, 138.950],
  ["M9", 376.484, 140.950],
  ["M9", 382.734, 228.950],
  ["M9", 382.734, 230.950],
  ["M9", 382.734, 232.950],
  ["M9", 382.734, 234.950],
  ["M9", 382.734, 236.950],
  ["M9", 382.734, 238.950],
  ["M9", 382.734, 240.950],
  ["M9", 376.484, 228.950],
  ["M9", 376.484, 230.950],
  ["M9", 376.484, 232.950],
  ["M9", 376.484, 234.950],
  ["M9", 376.484, 236.950],
  ["M9", 376.484, 238.950],
  ["M9", 376.484, 240.950],
  ["M9", 382.734, 328.950],
  ["M9", 382.734, 330.950],
  ["M9", 382.734, 332.950],
  ["M9", 382.734, 334.950],
  ["M9", 382.734, 336.950],
  ["M9", 382.734, 338.950],
  ["M9", 382.734, 340.950],
  ["M9", 376.484, 328.950],
  ["M9", 376.484, 330.950],
  ["M9", 376.484, 332.950],
  ["M9", 376.484, 334.950],
  ["M9", 376.484, 336.950],
  ["M9", 376.484, 338.950],
  ["M9", 376.484, 340.950],
]
