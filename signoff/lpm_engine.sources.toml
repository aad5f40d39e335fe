# Copied from build/lpm_engine/power_sources.toml by make sources-engine
# Bump feed points of lpm_engine, written by flow/lpm_engine/pdn.tcl
[power.sources]
VDD = [
  ["M9", 24.196, 27.600],
  ["M9", 24.196, 29.600],
  ["M9", 24.196, 31.600],
  ["M9", 24.196, 33.600],
  ["M9", 24.196, 35.600],
  ["M9", 24.196, 37.600],
  ["M9", 24.196, 39.600],
  ["M9", 17.946, 27.600],
  ["M9", 17.946, 29.600],
  ["M9", 17.946, 31.600],
  ["M9", 17.946, 33.600],
  ["M9", 17.946, 35.600],
  ["M9", 17.946, 37.600],
  ["M9", 17.946, 39.600],
  ["M9", 24.196, 127.600],
  ["M9", 24.196, 129.600],
  ["M9", 24.196, 131.600],
  ["M9", 24.196, 133.600],
  ["M9", 24.196, 135.600],
  ["M9", 24.196, 137.600],
  ["M9", 24.196, 139.600],
  ["M9", 17.946, 127.600],
  ["M9", 17.946, 129.600],
  ["M9", 17.946, 131.600],
  ["M9", 17.946, 133.600],
  ["M9", 17.946, 135.600],
  ["M9", 17.946, 137.600],
  ["M9", 17.946, 139.600],
  ["M9", 24.196, 227.600],
  ["M9", 24.196, 229.600],
  ["M9", 24.196, 231.600],
  ["M9", 24.196, 233.600],
  ["M9", 24.196, 235.600],
  ["M9", 24.196, 237.600],
  ["M9", 24.196, 239.600],
  ["M9", 17.946, 227.600],
  ["M9", 17.946, 229.600],
  ["M9", 17.946, 231.600],
  ["M9", 17.946, 233.600],
  ["M9", 17.946, 235.600],
  ["M9", 17.946, 237.600],
  ["M9", 17.946, 239.600],
  ["M9", 24.196, 327.600],
  ["M9", 24.196, 329.600],
  ["M9", 24.196, 331.600],
  ["M9", 24.196, 333.600],
  ["M9", 24.196, 335.600],
  ["M9", 24.196, 337.600],
  ["M9", 24.196, 339.600],
  ["M9", 17.946, 327.600],
  ["M9", 17.946, 329.600],
  ["M9", 17.946, 331.600],
  ["M9", 17.946, 333.600],
  ["M9", 17.946, 335.600],
  ["M9", 17.946, 337.600],
  ["M9", 17.946, 339.600],
  ["M9", 74.196, 77.600],
  ["M9", 74.196, 79.600],
  ["M9", 74.196, 81.600],
  ["M9", 74.196, 83.600],
  ["M9", 74.196, 85.600],
  ["M9", 74.196, 87.600],
  ["M9", 74.196, 89.600],
  ["M9", 67.946, 77.600],
  ["M9", 67.946, 79.600],
  ["M9", 67.946, 81.600],
  ["M9", 67.946, 83.600],
  ["M9", 67.946, 85.600],
  ["M9", 67.946, 87.600],
  ["M9", 67.946, 89.600],
  ["M9", 74.196, 177.600],
  ["M9", 74.196, 179.600],
  ["M9", 74.196, 181.600],
  ["M9", 74.196, 183.600],
  ["M9", 74.196, 185.600],
  ["M9", 74.196, 187.600],
  ["M9", 74.196, 189.600],
  ["M9", 67.946, 177.600],
  ["M9", 67.946, 179.600],
  ["M9", 67.946, 181.600],
  ["M9", 67.946, 183.600],
  ["M9", 67.946, 185.600],
  ["M9", 67.946, 187.600],
  ["M9", 67.946, 189.600],
  ["M9", 74.196, 277.600],
  ["M9", 74.196, 279.600],
  ["M9", 74.196, 281.600],
  ["M9", 74.196, 283.600],
  ["M9", 74.196, 285.600],
  ["M9", 74.196, 287.600],
  ["M9", 74.196, 289.600],
  ["M9", 67.946, 277.600],
  ["M9", 67.946, 279.600],
  ["M9", 67.946, 281.600],
  ["M9", 67.946, 283.600],
  ["M9", 67.946, 285.600],
  ["M9", 67.946, 287.600],
  ["M9", 67.946, 289.600],
  ["M9", 124.196, 27.600],
  ["M9", 124.196, 29.600],
  ["M9", 124.196, 31.600],
  ["M9", 124.196, 33.600],
  ["M9", 124.196, 35.600],
  ["M9", 124.196, 37.600],
  ["M9", 124.196, 39.600],
  ["M9", 117.946, 27.600],
  ["M9", 117.946, 29.600],
  ["M9", 117.946, 31.600],
  ["M9", 117.946, 33.600],
  ["M9", 117.946, 35.600],
  ["M9", 117.946, 37.600],
  ["M9", 117.946, 39.600],
  ["M9", 124.196, 127.600],
  ["M9", 124.196, 129.600],
  ["M9", 124.196, 131.600],
  ["M9", 124.196, 133.600],
  ["M9", 124.196, 135.600],
  ["M9", 124.196, 137.600],
  ["M9", 124.196, 139.600],
  ["M9", 117.946, 127.600],
  ["M9", 117.946, 129.600],
  ["M9", 117.946, 131.600],
  ["M9", 117.946, 133.600],
  ["M9", 117.946, 135.600],
  ["M9", 117.946, 137.600],
  ["M9", 117.946, 139.600],
  ["M9", 124.196, 227.600],
  ["M9", 124.196, 229.600],
  ["M9", 124.196, 231.600],
  ["M9", 124.196, 233.600],
  ["M9", 124.196, 235.600],
  ["M9", 124.196, 237.600],
  ["M9", 124.196, 239.600],
  ["M9", 117.946, 227.600],
  ["M9", 117.946, 229.600],
  ["M9", 117.946, 231.600],
  ["M9", 117.946, 233.600],
  ["M9", 117.946, 235.600],
  ["M9", 117.946, 237.600],
  ["M9", 117.946, 239.600],
  ["M9", 124.196, 327.600],
  ["M9", 124.196, 329.600],
  ["M9", 124.196, 331.600],
  ["M9", 124.196, 333.600],
  ["M9", 124.196, 335.600],
  ["M9", 124.196, 337.600],
  ["M9", 124.196, 339.600],
  ["M9", 117.946, 327.600],
  ["M9", 117.946, 329.600],
  ["M9", 117.946, 331.600],
  ["M9", 117.946, 333.600],
  ["M9", 117.946, 335.600],
  ["M9", 117.946, 337.600],
  ["M9", 117.946, 339.600],
  ["M9", 174.196, 77.600],
  ["M9", 174.196, 79.600],
  ["M9", 174.196, 81.600],
  ["M9", 174.196, 83.600],
  ["M9", 174.196, 85.600],
  ["M9", 174.196, 87.600],
  ["M9", 174.196, 89.600],
  ["M9", 167.946, 77.600],
  ["M9", 167.946, 79.600],
  ["M9", 167.946, 81.600],
  ["M9", 167.946, 83.600],
  ["M9", 167.946, 85.600],
  ["M9", 167.946, 87.600],
  ["M9", 167.946, 89.600],
  ["M9", 174.196, 177.600],
  ["M9", 174.196, 179.600],
  ["M9", 174.196, 181.600],
  ["M9", 174.196, 183.600],
  ["M9", 174.196, 185.600],
  ["M9", 174.196, 187.600],
  ["M9", 174.196, 189.600],
  ["M9", 167.946, 177.600],
  ["M9", 167.946, 179.600],
  ["M9", 167.946, 181.600],
  ["M9", 167.946, 183.600],
  ["M9", 167.946, 185.600],
  ["M9", 167.946, 187.600],
  ["M9", 167.946, 189.600],
  ["M9", 174.196, 277.600],
  ["M9", 174.196, 279.600],
  ["M9", 174.196, 281.600],
  ["M9", 174.196, 283.600],
  ["M9", 174.196, 285.600],
  ["M9", 174.196, 287.600],
  ["M9", 174.196, 289.600],
  ["M9", 167.946, 277.600],
  ["M9", 167.946, 279.600],
  ["M9", 167.946, 281.600],
  ["M9", 167.946, 283.600],
  ["M9", 167.946, 285.600],
  ["M9", 167.946, 287.600],
  ["M9", 167.946, 289.600],
  ["M9", 224.196, 27.600],
  ["M9", 224.196, 29.600],
  ["M9", 224.196, 31.600],
  ["M9", 224.196, 33.600],
  ["M9", 224.196, 35.600],
  ["M9", 224.196, 37.600],
  ["M9", 224.196, 39.600],
  ["M9", 217.946, 27.600],
  ["M9", 217.946, 29.600],
  ["M9", 217.946, 31.600],
  ["M9", 217.946, 33.600],
  ["M9", 217.946, 35.600],
  ["M9", 217.946, 37.600],
  ["M9", 217.946, 39.600],
  ["M9", 224.196, 127.600],
  ["M9", 224.196, 129.600],
  ["M9", 224.196, 131.600],
  ["M9", 224.196, 133.600],
  ["M9", 224.196, 135.600],
  ["M9", 224.196, 137.600],
  ["M9", 224.196, 139.600],
  ["M9", 217.946, 127.600],
  ["M9", 217.946, 129.600],
  ["M9", 217.946, 131.600],
  ["M9", 217.946, 133.600],
  ["M9", 217.946, 135.600],
  ["M9", 217.946, 137.600],
  ["M9", 217.946, 139.600],
  ["M9", 224.196, 227.600],
  ["M9", 224.196, 229.600],
  ["M9", 224.196, 231.600],
  ["M9", 224.196, 233.600],
  ["M9", 224.196, 235.600],
  ["M9", 224.196, 237.600],
  ["M9", 224.196, 239.600],
  ["M9", 217.946, 227.600],
  ["M9", 217.946, 229.600],
  ["M9", 217.946, 231.600],
  ["M9", 217.946, 233.600],
  ["M9", 217.946, 235.600],
  ["M9", 217.946, 237.600],
  ["M9", 217.946, 239.600],
  ["M9", 224.196, 327.600],
  ["M9", 224.196, 329.600],
  ["M9", 224.196, 331.600],
  ["M9", 224.196, 333.600],
  ["M9", 224.196, 335.600],
  ["M9", 224.196, 337.600],
  ["M9", 224.196, 339.600],
  ["M9", 217.946, 327.600],
  ["M9", 217.946, 329.600],
  ["M9", 217.946, 331.600],
  ["M9", 217.946, 333.600],
  ["M9", 217.946, 335.600],
  ["M9", 217.946, 337.600],
  ["M9", 217.946, 339.600],
  ["M9", 274.196, 77.600],
  ["M9", 274.196, 79.600],
  ["M9", 274.196, 81.600],
  ["M9", 274.196, 83.600],
  ["M9", 274.196, 85.600],
  ["M9", 274.196, 87.600],
  ["M9", 274.196, 89.600],
  ["M9", 267.946, 77.600],
  ["M9", 267.946, 79.600],
  ["M9", 267.946, 81.600],
  ["M9", 267.946, 83.600],
  ["M9", 267.946, 85.600],
  ["M9", 267.946, 87.600],
  ["M9", 267.946, 89.600],
  ["M9", 274.196, 177.600],
  ["M9", 274.196, 179.600],
  ["M9", 274.196, 181.600],
  ["M9", 274.196, 183.600],
  ["M9", 274.196, 185.600],
  ["M9", 274.196, 187.600],
  ["M9", 274.196, 189.600],
  ["M9", 267.946, 177.600],
  ["M9", 267.946, 179.600],
  ["M9", 267.946, 181.600],
  ["M9", 267.946, 183.600],
  ["M9", 267.946, 185.600],
  ["M9", 267.946, 187.600],
  ["M9", 267.946, 189.600],
  ["M9", 274.196, 277.600],
  ["M9", 274.196, 279.600],
  ["M9", 274.196, 281.600],
  ["M9", 274.196, 283.600],
  ["M9", 274.196, 285.600],
  ["M9", 274.196, 287.600],
  ["M9", 274.196, 289.600],
  ["M9", 267.946, 277.600],
  ["M9", 267.946, 279.600],
  ["M9", 267.946, 281.600],
  ["M9", 267.946, 283.600],
  ["M9", 267.946, 285.600],
  ["M9", 267.946, 287.600],
  ["M9", 267.946, 289.600],
  ["M9", 324.196, 27.600],
  ["M9", 324.196, 29.600],
  ["M9", 324.196, 31.600],
  ["M9", 324.196, 33.600],
  ["M9", 324.196, 35.600],
  ["M9", 324.196, 37.600],
  ["M9", 324.196, 39.600],
  ["M9", 317.946, 27.600],
  ["M9", 317.946, 29.600],
  ["M9", 317.946, 31.600],
  ["M9", 317.946, 33.600],
  ["M9", 317.946, 35.600],
  ["M9", 317.946, 37.600],
  ["M9", 317.946, 39.600],
  ["M9", 324.196, 127.600],
  ["M9", 324.196, 129.600],
  ["M9", 324.196, 131.600],
  ["M9", 324.196, 133.600],
  ["M9", 324.196, 135.600],
  ["M9", 324.196, 137.600],
  ["M9", 324.196, 139.600],
  ["M9", 317.946, 127.600],
  ["M9", 317.946, 129.600],
  ["M9", 317.946, 131.600],
  ["M9", 317.946, 133.600],
  ["M9", 317.946, 135.600],
  ["M9", 317.946, 137.600],
  ["M9", 317.946, 139.600],
  ["M9", 324.196, 227.600],
  ["M9", 324.196, 229.600],
  ["M9", 324.196, 231.600],
  ["M9", 324.196, 233.600],
  ["M9", 324.196, 235.600],
  ["M9", 324.196, 237.600],
  ["M9", 324.196, 239.600],
  ["M9", 317.946, 227.600],
  ["M9", 317.946, 229.600],
  ["M9", 317.946, 231.600],
  ["M9", 317.946, 233.600],
  ["M9", 317.946, 235.600],
  ["M9", 317.946, 237.600],
  ["M9", 317.946, 239.600],
  ["M9", 324.196, 327.600],
  ["M9", 324.196, 329.600],
  ["M9", 324.196, 331.600],
  ["M9", 324.196, 333.600],
  ["M9", 324.196, 335.600],
  ["M9", 324.196, 337.600],
  ["M9", 324.196, 339.600],
  ["M9", 317.946, 327.600],
  ["M9", 317.946, 329.600],
  ["M9", 317.946, 331.600],
  ["M9", 317.946, 333.600],
  ["M9", 317.946, 335.600],
  ["M9", 317.946, 337.600],
  ["M9", 317.946, 339.600],
  ["M9", 374.196, 77.600],
  ["M9", 374.196, 79.600],
  ["M9", 374.196, 81.600],
  ["M9", 374.196, 83.600],
  ["M9", 374.196, 85.600],
  ["M9", 374.196, 87.600],
  ["M9", 374.196, 89.600],
  ["M9", 367.946, 77.600],
  ["M9", 367.946, 79.600],
  ["M9", 367.946, 81.600],
  ["M9", 367.946, 83.600],
  ["M9", 367.946, 85.600],
  ["M9", 367.946, 87.600],
  ["M9", 367.946, 89.600],
  ["M9", 374.196, 177.600],
  ["M9", 374.196, 179.600],
  ["M9", 374.196, 181.600],
  ["M9", 374.196, 183.600],
  ["M9", 374.196, 185.600],
  ["M9", 374.196, 187.600],
  ["M9", 374.196, 189.600],
  ["M9", 367.946, 177.600],
  ["M9", 367.946, 179.600],
  ["M9", 367.946, 181.600],
  ["M9", 367.946, 183.600],
  ["M9", 367.946, 185.600],
  ["M9", 367.946, 187.600],
  ["M9", 367.946, 189.600],
  ["M9", 374.196, 277.600],
  ["M9", 374.196, 279.600],
  ["M9", 374.196, 281.600],
  ["M9", 374.196, 283.600],
  ["M9", 374.196, 285.600],
  ["M9", 374.196, 287.600],
  ["M9", 374.196, 289.600],
  ["M9", 367.946, 277.600],
  ["M9", 367.946, 279.600],
  ["M9", 367.946, 281.600],
  ["M9", 367.946, 283.600],
  ["M9", 367.946, 285.600],
  ["M9", 367.946, 287.600],
  ["M9", 367.946, 289.600],
]
VSS = [
  ["M9", 21.070, 77.600],
  ["M9", 21.070, 79.600],
  ["M9", 21.070, 81.600],
  ["M9", 21.070, 83.600],
  ["M9", 21.070, 85.600],
  ["M9", 21.070, 87.600],
  ["M9", 21.070, 89.600],
  ["M9", 14.820, 77.600],
  ["M9", 14.820, 79.600],
  ["M9", 14.820, 81.600],
  ["M9", 14.820, 83.600],
  ["M9", 14.820, 85.600],
  ["M9", 14.820, 87.600],
  ["M9", 14.820, 89.600],
  ["M9", 21.070, 177.600],
  ["M9", 21.070, 179.600],
  ["M9", 21.070, 181.600],
  ["M9", 21.070, 183.600],
  ["M9", 21.070, 185.600],
  ["M9", 21.070, 187.600],
  ["M9", 21.070, 189.600],
  ["M9", 14.820, 177.600],
  ["M9", 14.820, 179.600],
  ["M9", 14.820, 181.600],
  ["M9", 14.820, 183.600],
  ["M9", 14.820, 185.600],
  ["M9", 14.820, 187.600],
  ["M9", 14.820, 189.600],
  ["M9", 21.070, 277.600],
  ["M9", 21.070, 279.600],
  ["M9", 21.070, 281.600],
  ["M9", 21.070, 283.600],
  ["M9", 21.070, 285.600],
  ["M9", 21.070, 287.600],
  ["M9", 21.070, 289.600],
  ["M9", 14.820, 277.600],
  ["M9", 14.820, 279.600],
  ["M9", 14.820, 281.600],
  ["M9", 14.820, 283.600],
  ["M9", 14.820, 285.600],
  ["M9", 14.820, 287.600],
  ["M9", 14.820, 289.600],
  ["M9", 71.070, 27.600],
  ["M9", 71.070, 29.600],
  ["M9", 71.070, 31.600],
  ["M9", 71.070, 33.600],
  ["M9", 71.070, 35.600],
  ["M9", 71.070, 37.600],
  ["M9", 71.070, 39.600],
  ["M9", 64.820, 27.600],
  ["M9", 64.820, 29.600],
  ["M9", 64.820, 31.600],
  ["M9", 64.820, 33.600],
  ["M9", 64.820, 35.600],
  ["M9", 64.820, 37.600],
  ["M9", 64.820, 39.600],
  ["M9", 71.070, 127.600],
  ["M9", 71.070, 129.600],
  ["M9", 71.070, 131.600],
  ["M9", 71.070, 133.600],
  ["M9", 71.070, 135.600],
  ["M9", 71.070, 137.600],
  ["M9", 71.070, 139.600],
  ["M9", 64.820, 127.600],
  ["M9", 64.820, 129.600],
  ["M9", 64.820, 131.600],
  ["M9", 64.820, 133.600],
  ["M9", 64.820, 135.600],
  ["M9", 64.820, 137.600],
  ["M9", 64.820, 139.600],
  ["M9", 71.070, 227.600],
  ["M9", 71.070, 229.600],
  ["M9", 71.070, 231.600],
  ["M9", 71.070, 233.600],
  ["M9", 71.070, 235.600],
  ["M9", 71.070, 237.600],
  ["M9", 71.070, 239.600],
  ["M9", 64.820, 227.600],
  ["M9", 64.820, 229.600],
  ["M9", 64.820, 231.600],
  ["M9", 64.820, 233.600],
  ["M9", 64.820, 235.600],
  ["M9", 64.820, 237.600],
  ["M9", 64.820, 239.600],
  ["M9", 71.070, 327.600],
  ["M9", 71.070, 329.600],
  ["M9", 71.070, 331.600],
  ["M9", 71.070, 333.600],
  ["M9", 71.070, 335.600],
  ["M9", 71.070, 337.600],
  ["M9", 71.070, 339.600],
  ["M9", 64.820, 327.600],
  ["M9", 64.820, 329.600],
  ["M9", 64.820, 331.600],
  ["M9", 64.820, 333.600],
  ["M9", 64.820, 335.600],
  ["M9", 64.820, 337.600],
  ["M9", 64.820, 339.600],
  ["M9", 121.070, 77.600],
  ["M9", 121.070, 79.600],
  ["M9", 121.070, 81.600],
  ["M9", 121.070, 83.600],
  ["M9", 121.070, 85.600],
  ["M9", 121.070, 87.600],
  ["M9", 121.070, 89.600],
  ["M9", 114.820, 77.600],
  ["M9", 114.820, 79.600],
  ["M9", 114.820, 81.600],
  ["M9", 114.820, 83.600],
  ["M9", 114.820, 85.600],
  ["M9", 114.820, 87.600],
  ["M9", 114.820, 89.600],
  ["M9", 121.070, 177.600],
  ["M9", 121.070, 179.600],
  ["M9", 121.070, 181.600],
  ["M9", 121.070, 183.600],
  ["M9", 121.070, 185.600],
  ["M9", 121.070, 187.600],
  ["M9", 121.070, 189.600],
  ["M9", 114.820, 177.600],
  ["M9", 114.820, 179.600],
  ["M9", 114.820, 181.600],
  ["M9", 114.820, 183.600],
  ["M9", 114.820, 185.600],
  ["M9", 114.820, 187.600],
  ["M9", 114.820, 189.600],
  ["M9", 121.070, 277.600],
  ["M9", 121.070, 279.600],
  ["M9", 121.070, 281.600],
  ["M9", 121.070, 283.600],
  ["M9", 121.070, 285.600],
  ["M9", 121.070, 287.600],
  ["M9", 121.070, 289.600],
  ["M9", 114.820, 277.600],
  ["M9", 114.820, 279.600],
  ["M9", 114.820, 281.600],
  ["M9", 114.820, 283.600],
  ["M9", 114.820, 285.600],
  ["M9", 114.820, 287.600],
  ["M9", 114.820, 289.600],
  ["M9", 171.070, 27.600],
  ["M9", 171.070, 29.600],
  ["M9", 171.070, 31.600],
  ["M9", 171.070, 33.600],
  ["M9", 171.070, 35.600],
  ["M9", 171.070, 37.600],
  ["M9", 171.070, 39.600],
  ["M9", 164.820, 27.600],
  ["M9", 164.820, 29.600],
  ["M9", 164.820, 31.600],
  ["M9", 164.820, 33.600],
  ["M9", 164.820, 35.600],
  ["M9", 164.820, 37.600],
  ["M9", 164.820, 39.600],
  ["M9", 171.070, 127.600],
  ["M9", 171.070, 129.600],
  ["M9", 171.070, 131.600],
  ["M9", 171.070, 133.600],
  ["M9", 171.070, 135.600],
  ["M9", 171.070, 137.600],
  ["M9", 171.070, 139.600],
  ["M9", 164.820, 127.600],
  ["M9", 164.820, 129.600],
  ["M9", 164.820, 131.600],
  ["M9", 164.820, 133.600],
  ["M9", 164.820, 135.600],
  ["M9", 164.820, 137.600],
  ["M9", 164.820, 139.600],
  ["M9", 171.070, 227.600],
  ["M9", 171.070, 229.600],
  ["M9", 171.070, 231.600],
  ["M9", 171.070, 233.600],
  ["M9", 171.070, 235.600],
  ["M9", 171.070, 237.600],
  ["M9", 171.070, 239.600],
  ["M9", 164.820, 227.600],
  ["M9", 164.820, 229.600],
  ["M9", 164.820, 231.600],
  ["M9", 164.820, 233.600],
  ["M9", 164.820, 235.600],
  ["M9", 164.820, 237.600],
  ["M9", 164.820, 239.600],
  ["M9", 171.070, 327.600],
  ["M9", 171.070, 329.600],
  ["M9", 171.070, 331.600],
  ["M9", 171.070, 333.600],
  ["M9", 171.070, 335.600],
  ["M9", 171.070, 337.600],
  ["M9", 171.070, 339.600],
  ["M9", 164.820, 327.600],
  ["M9", 164.820, 329.600],
  ["M9", 164.820, 331.600],
  ["M9", 164.820, 333.600],
  ["M9", 164.820, 335.600],
  ["M9", 164.820, 337.600],
  ["M9", 164.820, 339.600],
  ["M9", 221.070, 77.600],
  ["M9", 221.070, 79.600],
  ["M9", 221.070, 81.600],
  ["M9", 221.070, 83.600],
  ["M9", 221.070, 85.600],
  ["M9", 221.070, 87.600],
  ["M9", 221.070, 89.600],
  ["M9", 214.820, 77.600],
  ["M9", 214.820, 79.600],
  ["M9", 214.820, 81.600],
  ["M9", 214.820, 83.600],
  ["M9", 214.820, 85.600],
  ["M9", 214.820, 87.600],
  ["M9", 214.820, 89.600],
  ["M9", 221.070, 177.600],
  ["M9", 221.070, 179.600],
  ["M9", 221.070, 181.600],
  ["M9", 221.070, 183.600],
  ["M9", 221.070, 185.600],
  ["M9", 221.070, 187.600],
  ["M9", 221.070, 189.600],
  ["M9", 214.820, 177.600],
  ["M9", 214.820, 179.600],
  ["M9", 214.820, 181.600],
  ["M9", 214.820, 183.600],
  ["M9", 214.820, 185.600],
  ["M9", 214.820, 187.600],
  ["M9", 214.820, 189.600],
  ["M9", 221.070, 277.600],
  ["M9", 221.070, 279.600],
  ["M9", 221.070, 281.600],
  ["M9", 221.070, 283.600],
  ["M9", 221.070, 285.600],
  ["M9", 221.070, 287.600],
  ["M9", 221.070, 289.600],
  ["M9", 214.820, 277.600],
  ["M9", 214.820, 279.600],
  ["M9", 214.820, 281.600],
  ["M9", 214.820, 283.600],
  ["M9", 214.820, 285.600],
  ["M9", 214.820, 287.600],
  ["M9", 214.820, 289.600],
  ["M9", 271.070, 27.600],
  ["M9", 271.070, 29.600],
  ["M9", 271.070, 31.600],
  ["M9", 271.070, 33.600],
  ["M9", 271.070, 35.600],
  ["M9", 271.070, 37.600],
  ["M9", 271.070, 39.600],
  ["M9", 264.820, 27.600],
  ["M9", 264.820, 29.600],
  ["M9", 264.820, 31.600],
  ["M9", 264.820, 33.600],
  ["M9", 264.820, 35.600],
  ["M9", 264.820, 37.600],
  ["M9", 264.820, 39.600],
  ["M9", 271.070, 127.600],
  ["M9", 271.070, 129.600],
  ["M9", 271.070, 131.600],
  ["M9", 271.070, 133.600],
  ["M9", 271.070, 135.600],
  ["M9", 271.070, 137.600],
  ["M9", 271.070, 139.600],
  ["M9", 264.820, 127.600],
  ["M9", 264.820, 129.600],
  ["M9", 264.820, 131.600],
  ["M9", 264.820, 133.600],
  ["M9", 264.820, 135.600],
  ["M9", 264.820, 137.600],
  ["M9", 264.820, 139.600],
  ["M9", 271.070, 227.600],
  ["M9", 271.070, 229.600],
  ["M9", 271.070, 231.600],
  ["M9", 271.070, 233.600],
  ["M9", 271.070, 235.600],
  ["M9", 271.070, 237.600],
  ["M9", 271.070, 239.600],
  ["M9", 264.820, 227.600],
  ["M9", 264.820, 229.600],
  ["M9", 264.820, 231.600],
  ["M9", 264.820, 233.600],
  ["M9", 264.820, 235.600],
  ["M9", 264.820, 237.600],
  ["M9", 264.820, 239.600],
  ["M9", 271.070, 327.600],
  ["M9", 271.070, 329.600],
  ["M9", 271.070, 331.600],
  ["M9", 271.070, 333.600],
  ["M9", 271.070, 335.600],
  ["M9", 271.070, 337.600],
  ["M9", 271.070, 339.600],
  ["M9", 264.820, 327.600],
  ["M9", 264.820, 329.600],
  ["M9", 264.820, 331.600],
  ["M9", 264.820, 333.600],
  ["M9", 264.820, 335.600],
  ["M9", 264.820, 337.600],
  ["M9", 264.820, 339.600],
  ["M9", 321.070, 77.600],
  ["M9", 321.070, 79.600],
  ["M9", 321.070, 81.600],
  ["M9", 321.070, 83.600],
  ["M9", 321.070, 85.600],
  ["M9", 321.070, 87.600],
  ["M9", 321.070, 89.600],
  ["M9", 314.820, 77.600],
  ["M9", 314.820, 79.600],
  ["M9", 314.820, 81.600],
  ["M9", 314.820, 83.600],
  ["M9", 314.820, 85.600],
  ["M9", 314.820, 87.600],
  ["M9", 314.820, 89.600],
  ["M9", 321.070, 177.600],
  ["M9", 321.070, 179.600],
  ["M9", 321.070, 181.600],
  ["M9", 321.070, 183.600],
  ["M9", 321.070, 185.600],
  ["M9", 321.070, 187.600],
  ["M9", 321.070, 189.600],
  ["M9", 314.820, 177.600],
  ["M9", 314.820, 179.600],
  ["M9", 314.820, 181.600],
  ["M9", 314.820, 183.600],
  ["M9", 314.820, 185.600],
  ["M9", 314.820, 187.600],
  ["M9", 314.820, 189.600],
  ["M9", 321.070, 277.600],
  ["M9", 321.070, 279.600],
  ["M9", 321.070, 281.600],
  ["M9", 321.070, 283.600],
  ["M9", 321.070, 285.600],
  ["M9", 321.070, 287.600],
  ["M9", 321.070, 289.600],
  ["M9", 314.820, 277.600],
  ["M9", 314.820, 279.600],
  ["M9", 314.820, 281.600],
  ["M9", 314.820, 283.600],
  ["M9", 314.820, 285.600],
  ["M9", 314.820, 287.600],
  ["M9", 314.820, 289.600],
  ["M9", 371.070, 27.600],
  ["M9", 371.070, 29.600],
  ["M9", 371.070, 31.600],
  ["M9", 371.070, 33.600],
  ["M9", 371.070, 35.600],
  ["M9", 371.070, 37.600],
  ["M9", 371.070, 39.600],
  ["M9", 364.820, 27.600],
  ["M9", 364.820, 29.600],
  ["M9", 364.820, 31.600],
  ["M9", 364.820, 33.600],
  ["M9", 364.820, 35.600],
  ["M9", 364.820, 37.600],
  ["M9", 364.820, 39.600],
  ["M9", 371.070, 127.600],
  ["M9", 371.070, 129.600],
  ["M9", 371.070, 131.600],
  ["M9", 371.070, 133.600],
  ["M9", 371.070, 135.600],
  ["M9", 371.070, 137.600],
  ["M9", 371.070, 139.600],
  ["M9", 364.820, 127.600],
  ["M9", 364.820, 129.600],
  ["M9", 364.820, 131.600],
  ["M9", 364.820, 133.600],
  ["M9", 364.820, 135.600],
  ["M9", 364.820, 137.600],
  ["M9", 364.820, 139.600],
  ["M9", 371.070, 227.600],
  ["M9", 371.070, 229.600],
  ["M9", 371.070, 231.600],
  ["M9", 371.070, 233.600],
  ["M9", 371.070, 235.600],
  ["M9", 371.070, 237.600],
  ["M9", 371.070, 239.600],
  ["M9", 364.820, 227.600],
  ["M9", 364.820, 229.600],
  ["M9", 364.820, 231.600],
  ["M9", 364.820, 233.600],
  ["M9", 364.820, 235.600],
  ["M9", 364.820, 237.600],
  ["M9", 364.820, 239.600],
  ["M9", 371.070, 327.600],
  ["M9", 371.070, 329.600],
  ["M9", 371.070, 331.600],
  ["M9", 371.070, 333.600],
  ["M9", 371.070, 335.600],
  ["M9", 371.070, 337.600],
  ["M9", 371.070, 339.600],
  ["M9", 364.820, 327.600],
  ["M9", 364.820, 329.600],
  ["M9", 364.820, 331.600],
  ["M9", 364.820, 333.600],
  ["M9", 364.820, 335.600],
  ["M9", 364.820, 337.600],
  ["M9", 364.820, 339.600],
]
