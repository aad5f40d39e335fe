# Copied from build/lpm_engine_n512/power_sources.toml by make sources-engine-n512
# Bump feed points of lpm_engine_n512, written by flow/lpm_engine_n512/pdn.tcl
[power.sources]
VDD = [
  ["M9", 30.188, 11.400],
  ["M9", 30.188, 13.400],
  ["M9", 30.188, 15.400],
  ["M9", 30.188, 17.400],
  ["M9", 30.188, 19.400],
  ["M9", 30.188, 21.400],
  ["M9", 30.188, 23.400],
  ["M9", 23.938, 11.400],
  ["M9", 23.938, 13.400],
  ["M9", 23.938, 15.400],
  ["M9", 23.938, 17.400],
  ["M9", 23.938, 19.400],
  ["M9", 23.938, 21.400],
  ["M9", 23.938, 23.400],
  ["M9", 30.188, 111.400],
  ["M9", 30.188, 113.400],
  ["M9", 30.188, 115.400],
  ["M9", 30.188, 117.400],
  ["M9", 30.188, 119.400],
  ["M9", 30.188, 121.400],
  ["M9", 30.188, 123.400],
  ["M9", 23.938, 111.400],
  ["M9", 23.938, 113.400],
  ["M9", 23.938, 115.400],
  ["M9", 23.938, 117.400],
  ["M9", 23.938, 119.400],
  ["M9", 23.938, 121.400],
  ["M9", 23.938, 123.400],
  ["M9", 30.188, 211.400],
  ["M9", 30.188, 213.400],
  ["M9", 30.188, 215.400],
  ["M9", 30.188, 217.400],
  ["M9", 30.188, 219.400],
  ["M9", 30.188, 221.400],
  ["M9", 30.188, 223.400],
  ["M9", 23.938, 211.400],
  ["M9", 23.938, 213.400],
  ["M9", 23.938, 215.400],
  ["M9", 23.938, 217.400],
  ["M9", 23.938, 219.400],
  ["M9", 23.938, 221.400],
  ["M9", 23.938, 223.400],
  ["M9", 30.188, 311.400],
  ["M9", 30.188, 313.400],
  ["M9", 30.188, 315.400],
  ["M9", 30.188, 317.400],
  ["M9", 30.188, 319.400],
  ["M9", 30.188, 321.400],
  ["M9", 30.188, 323.400],
  ["M9", 23.938, 311.400],
  ["M9", 23.938, 313.400],
  ["M9", 23.938, 315.400],
  ["M9", 23.938, 317.400],
  ["M9", 23.938, 319.400],
  ["M9", 23.938, 321.400],
  ["M9", 23.938, 323.400],
  ["M9", 80.188, 61.400],
  ["M9", 80.188, 63.400],
  ["M9", 80.188, 65.400],
  ["M9", 80.188, 67.400],
  ["M9", 80.188, 69.400],
  ["M9", 80.188, 71.400],
  ["M9", 80.188, 73.400],
  ["M9", 73.938, 61.400],
  ["M9", 73.938, 63.400],
  ["M9", 73.938, 65.400],
  ["M9", 73.938, 67.400],
  ["M9", 73.938, 69.400],
  ["M9", 73.938, 71.400],
  ["M9", 73.938, 73.400],
  ["M9", 80.188, 161.400],
  ["M9", 80.188, 163.400],
  ["M9", 80.188, 165.400],
  ["M9", 80.188, 167.400],
  ["M9", 80.188, 169.400],
  ["M9", 80.188, 171.400],
  ["M9", 80.188, 173.400],
  ["M9", 73.938, 161.400],
  ["M9", 73.938, 163.400],
  ["M9", 73.938, 165.400],
  ["M9", 73.938, 167.400],
  ["M9", 73.938, 169.400],
  ["M9", 73.938, 171.400],
  ["M9", 73.938, 173.400],
  ["M9", 80.188, 261.400],
  ["M9", 80.188, 263.400],
  ["M9", 80.188, 265.400],
  ["M9", 80.188, 267.400],
  ["M9", 80.188, 269.400],
  ["M9", 80.188, 271.400],
  ["M9", 80.188, 273.400],
  ["M9", 73.938, 261.400],
  ["M9", 73.938, 263.400],
  ["M9", 73.938, 265.400],
  ["M9", 73.938, 267.400],
  ["M9", 73.938, 269.400],
  ["M9", 73.938, 271.400],
  ["M9", 73.938, 273.400],
  ["M9", 130.188, 11.400],
  ["M9", 130.188, 13.400],
  ["M9", 130.188, 15.400],
  ["M9", 130.188, 17.400],
  ["M9", 130.188, 19.400],
  ["M9", 130.188, 21.400],
  ["M9", 130.188, 23.400],
  ["M9", 123.938, 11.400],
  ["M9", 123.938, 13.400],
  ["M9", 123.938, 15.400],
  ["M9", 123.938, 17.400],
  ["M9", 123.938, 19.400],
  ["M9", 123.938, 21.400],
  ["M9", 123.938, 23.400],
  ["M9", 130.188, 111.400],
  ["M9", 130.188, 113.400],
  ["M9", 130.188, 115.400],
  ["M9", 130.188, 117.400],
  ["M9", 130.188, 119.400],
  ["M9", 130.188, 121.400],
  ["M9", 130.188, 123.400],
  ["M9", 123.938, 111.400],
  ["M9", 123.938, 113.400],
  ["M9", 123.938, 115.400],
  ["M9", 123.938, 117.400],
  ["M9", 123.938, 119.400],
  ["M9", 123.938, 121.400],
  ["M9", 123.938, 123.400],
  ["M9", 130.188, 211.400],
  ["M9", 130.188, 213.400],
  ["M9", 130.188, 215.400],
  ["M9", 130.188, 217.400],
  ["M9", 130.188, 219.400],
  ["M9", 130.188, 221.400],
  ["M9", 130.188, 223.400],
  ["M9", 123.938, 211.400],
  ["M9", 123.938, 213.400],
  ["M9", 123.938, 215.400],
  ["M9", 123.938, 217.400],
  ["M9", 123.938, 219.400],
  ["M9", 123.938, 221.400],
  ["M9", 123.938, 223.400],
  ["M9", 130.188, 311.400],
  ["M9", 130.188, 313.400],
  ["M9", 130.188, 315.400],
  ["M9", 130.188, 317.400],
  ["M9", 130.188, 319.400],
  ["M9", 130.188, 321.400],
  ["M9", 130.188, 323.400],
  ["M9", 123.938, 311.400],
  ["M9", 123.938, 313.400],
  ["M9", 123.938, 315.400],
  ["M9", 123.938, 317.400],
  ["M9", 123.938, 319.400],
  ["M9", 123.938, 321.400],
  ["M9", 123.938, 323.400],
  ["M9", 180.188, 61.400],
  ["M9", 180.188, 63.400],
  ["M9", 180.188, 65.400],
  ["M9", 180.188, 67.400],
  ["M9", 180.188, 69.400],
  ["M9", 180.188, 71.400],
  ["M9", 180.188, 73.400],
  ["M9", 173.938, 61.400],
  ["M9", 173.938, 63.400],
  ["M9", 173.938, 65.400],
  ["M9", 173.938, 67.400],
  ["M9", 173.938, 69.400],
  ["M9", 173.938, 71.400],
  ["M9", 173.938, 73.400],
  ["M9", 180.188, 161.400],
  ["M9", 180.188, 163.400],
  ["M9", 180.188, 165.400],
  ["M9", 180.188, 167.400],
  ["M9", 180.188, 169.400],
  ["M9", 180.188, 171.400],
  ["M9", 180.188, 173.400],
  ["M9", 173.938, 161.400],
  ["M9", 173.938, 163.400],
  ["M9", 173.938, 165.400],
  ["M9", 173.938, 167.400],
  ["M9", 173.938, 169.400],
  ["M9", 173.938, 171.400],
  ["M9", 173.938, 173.400],
  ["M9", 180.188, 261.400],
  ["M9", 180.188, 263.400],
  ["M9", 180.188, 265.400],
  ["M9", 180.188, 267.400],
  ["M9", 180.188, 269.400],
  ["M9", 180.188, 271.400],
  ["M9", 180.188, 273.400],
  ["M9", 173.938, 261.400],
  ["M9", 173.938, 263.400],
  ["M9", 173.938, 265.400],
  ["M9", 173.938, 267.400],
  ["M9", 173.938, 269.400],
  ["M9", 173.938, 271.400],
  ["M9", 173.938, 273.400],
  ["M9", 230.188, 11.400],
  ["M9", 230.188, 13.400],
  ["M9", 230.188, 15.400],
  ["M9", 230.188, 17.400],
  ["M9", 230.188, 19.400],
  ["M9", 230.188, 21.400],
  ["M9", 230.188, 23.400],
  ["M9", 223.938, 11.400],
  ["M9", 223.938, 13.400],
  ["M9", 223.938, 15.400],
  ["M9", 223.938, 17.400],
  ["M9", 223.938, 19.400],
  ["M9", 223.938, 21.400],
  ["M9", 223.938, 23.400],
  ["M9", 230.188, 111.400],
  ["M9", 230.188, 113.400],
  ["M9", 230.188, 115.400],
  ["M9", 230.188, 117.400],
  ["M9", 230.188, 119.400],
  ["M9", 230.188, 121.400],
  ["M9", 230.188, 123.400],
  ["M9", 223.938, 111.400],
  ["M9", 223.938, 113.400],
  ["M9", 223.938, 115.400],
  ["M9", 223.938, 117.400],
  ["M9", 223.938, 119.400],
  ["M9", 223.938, 121.400],
  ["M9", 223.938, 123.400],
  ["M9", 230.188, 211.400],
  ["M9", 230.188, 213.400],
  ["M9", 230.188, 215.400],
  ["M9", 230.188, 217.400],
  ["M9", 230.188, 219.400],
  ["M9", 230.188, 221.400],
  ["M9", 230.188, 223.400],
  ["M9", 223.938, 211.400],
  ["M9", 223.938, 213.400],
  ["M9", 223.938, 215.400],
  ["M9", 223.938, 217.400],
  ["M9", 223.938, 219.400],
  ["M9", 223.938, 221.400],
  ["M9", 223.938, 223.400],
  ["M9", 230.188, 311.400],
  ["M9", 230.188, 313.400],
  ["M9", 230.188, 315.400],
  ["M9", 230.188, 317.400],
  ["M9", 230.188, 319.400],
  ["M9", 230.188, 321.400],
  ["M9", 230.188, 323.400],
  ["M9", 223.938, 311.400],
  ["M9", 223.938, 313.400],
  ["M9", 223.938, 315.400],
  ["M9", 223.938, 317.400],
  ["M9", 223.938, 319.400],
  ["M9", 223.938, 321.400],
  ["M9", 223.938, 323.400],
  ["M9", 280.188, 61.400],
  ["M9", 280.188, 63.400],
  ["M9", 280.188, 65.400],
  ["M9", 280.188, 67.400],
  ["M9", 280.188, 69.400],
  ["M9", 280.188, 71.400],
  ["M9", 280.188, 73.400],
  ["M9", 273.938, 61.400],
  ["M9", 273.938, 63.400],
  ["M9", 273.938, 65.400],
  ["M9", 273.938, 67.400],
  ["M9", 273.938, 69.400],
  ["M9", 273.938, 71.400],
  ["M9", 273.938, 73.400],
  ["M9", 280.188, 161.400],
  ["M9", 280.188, 163.400],
  ["M9", 280.188, 165.400],
  ["M9", 280.188, 167.400],
  ["M9", 280.188, 169.400],
  ["M9", 280.188, 171.400],
  ["M9", 280.188, 173.400],
  ["M9", 273.938, 161.400],
  ["M9", 273.938, 163.400],
  ["M9", 273.938, 165.400],
  ["M9", 273.938, 167.400],
  ["M9", 273.938, 169.400],
  ["M9", 273.938, 171.400],
  ["M9", 273.938, 173.400],
  ["M9", 280.188, 261.400],
  ["M9", 280.188, 263.400],
  ["M9", 280.188, 265.400],
  ["M9", 280.188, 267.400],
  ["M9", 280.188, 269.400],
  ["M9", 280.188, 271.400],
  ["M9", 280.188, 273.400],
  ["M9", 273.938, 261.400],
  ["M9", 273.938, 263.400],
  ["M9", 273.938, 265.400],
  ["M9", 273.938, 267.400],
  ["M9", 273.938, 269.400],
  ["M9", 273.938, 271.400],
  ["M9", 273.938, 273.400],
  ["M9", 330.188, 11.400],
  ["M9", 330.188, 13.400],
  ["M9", 330.188, 15.400],
  ["M9", 330.188, 17.400],
  ["M9", 330.188, 19.400],
  ["M9", 330.188, 21.400],
  ["M9", 330.188, 23.400],
  ["M9", 323.938, 11.400],
  ["M9", 323.938, 13.400],
  ["M9", 323.938, 15.400],
  ["M9", 323.938, 17.400],
  ["M9", 323.938, 19.400],
  ["M9", 323.938, 21.400],
  ["M9", 323.938, 23.400],
  ["M9", 330.188, 111.400],
  ["M9", 330.188, 113.400],
  ["M9", 330.188, 115.400],
  ["M9", 330.188, 117.400],
  ["M9", 330.188, 119.400],
  ["M9", 330.188, 121.400],
  ["M9", 330.188, 123.400],
  ["M9", 323.938, 111.400],
  ["M9", 323.938, 113.400],
  ["M9", 323.938, 115.400],
  ["M9", 323.938, 117.400],
  ["M9", 323.938, 119.400],
  ["M9", 323.938, 121.400],
  ["M9", 323.938, 123.400],
  ["M9", 330.188, 211.400],
  ["M9", 330.188, 213.400],
  ["M9", 330.188, 215.400],
  ["M9", 330.188, 217.400],
  ["M9", 330.188, 219.400],
  ["M9", 330.188, 221.400],
  ["M9", 330.188, 223.400],
  ["M9", 323.938, 211.400],
  ["M9", 323.938, 213.400],
  ["M9", 323.938, 215.400],
  ["M9", 323.938, 217.400],
  ["M9", 323.938, 219.400],
  ["M9", 323.938, 221.400],
  ["M9", 323.938, 223.400],
  ["M9", 330.188, 311.400],
  ["M9", 330.188, 313.400],
  ["M9", 330.188, 315.400],
  ["M9", 330.188, 317.400],
  ["M9", 330.188, 319.400],
  ["M9", 330.188, 321.400],
  ["M9", 330.188, 323.400],
  ["M9", 323.938, 311.400],
  ["M9", 323.938, 313.400],
  ["M9", 323.938, 315.400],
  ["M9", 323.938, 317.400],
  ["M9", 323.938, 319.400],
  ["M9", 323.938, 321.400],
  ["M9", 323.938, 323.400],
]
VSS = [
  ["M9", 27.062, 61.400],
  ["M9", 27.062, 63.400],
  ["M9", 27.062, 65.400],
  ["M9", 27.062, 67.400],
  ["M9", 27.062, 69.400],
  ["M9", 27.062, 71.400],
  ["M9", 27.062, 73.400],
  ["M9", 20.812, 61.400],
  ["M9", 20.812, 63.400],
  ["M9", 20.812, 65.400],
  ["M9", 20.812, 67.400],
  ["M9", 20.812, 69.400],
  ["M9", 20.812, 71.400],
  ["M9", 20.812, 73.400],
  ["M9", 27.062, 161.400],
  ["M9", 27.062, 163.400],
  ["M9", 27.062, 165.400],
  ["M9", 27.062, 167.400],
  ["M9", 27.062, 169.400],
  ["M9", 27.062, 171.400],
  ["M9", 27.062, 173.400],
  ["M9", 20.812, 161.400],
  ["M9", 20.812, 163.400],
  ["M9", 20.812, 165.400],
  ["M9", 20.812, 167.400],
  ["M9", 20.812, 169.400],
  ["M9", 20.812, 171.400],
  ["M9", 20.812, 173.400],
  ["M9", 27.062, 261.400],
  ["M9", 27.062, 263.400],
  ["M9", 27.062, 265.400],
  ["M9", 27.062, 267.400],
  ["M9", 27.062, 269.400],
  ["M9", 27.062, 271.400],
  ["M9", 27.062, 273.400],
  ["M9", 20.812, 261.400],
  ["M9", 20.812, 263.400],
  ["M9", 20.812, 265.400],
  ["M9", 20.812, 267.400],
  ["M9", 20.812, 269.400],
  ["M9", 20.812, 271.400],
  ["M9", 20.812, 273.400],
  ["M9", 77.062, 11.400],
  ["M9", 77.062, 13.400],
  ["M9", 77.062, 15.400],
  ["M9", 77.062, 17.400],
  ["M9", 77.062, 19.400],
  ["M9", 77.062, 21.400],
  ["M9", 77.062, 23.400],
  ["M9", 70.812, 11.400],
  ["M9", 70.812, 13.400],
  ["M9", 70.812, 15.400],
  ["M9", 70.812, 17.400],
  ["M9", 70.812, 19.400],
  ["M9", 70.812, 21.400],
  ["M9", 70.812, 23.400],
  ["M9", 77.062, 111.400],
  ["M9", 77.062, 113.400],
  ["M9", 77.062, 115.400],
  ["M9", 77.062, 117.400],
  ["M9", 77.062, 119.400],
  ["M9", 77.062, 121.400],
  ["M9", 77.062, 123.400],
  ["M9", 70.812, 111.400],
  ["M9", 70.812, 113.400],
  ["M9", 70.812, 115.400],
  ["M9", 70.812, 117.400],
  ["M9", 70.812, 119.400],
  ["M9", 70.812, 121.400],
  ["M9", 70.812, 123.400],
  ["M9", 77.062, 211.400],
  ["M9", 77.062, 213.400],
  ["M9", 77.062, 215.400],
  ["M9", 77.062, 217.400],
  ["M9", 77.062, 219.400],
  ["M9", 77.062, 221.400],
  ["M9", 77.062, 223.400],
  ["M9", 70.812, 211.400],
  ["M9", 70.812, 213.400],
  ["M9", 70.812, 215.400],
  ["M9", 70.812, 217.400],
  ["M9", 70.812, 219.400],
  ["M9", 70.812, 221.400],
  ["M9", 70.812, 223.400],
  ["M9", 77.062, 311.400],
  ["M9", 77.062, 313.400],
  ["M9", 77.062, 315.400],
  ["M9", 77.062, 317.400],
  ["M9", 77.062, 319.400],
  ["M9", 77.062, 321.400],
  ["M9", 77.062, 323.400],
  ["M9", 70.812, 311.400],
  ["M9", 70.812, 313.400],
  ["M9", 70.812, 315.400],
  ["M9", 70.812, 317.400],
  ["M9", 70.812, 319.400],
  ["M9", 70.812, 321.400],
  ["M9", 70.812, 323.400],
  ["M9", 127.062, 61.400],
  ["M9", 127.062, 63.400],
  ["M9", 127.062, 65.400],
  ["M9", 127.062, 67.400],
  ["M9", 127.062, 69.400],
  ["M9", 127.062, 71.400],
  ["M9", 127.062, 73.400],
  ["M9", 120.812, 61.400],
  ["M9", 120.812, 63.400],
  ["M9", 120.812, 65.400],
  ["M9", 120.812, 67.400],
  ["M9", 120.812, 69.400],
  ["M9", 120.812, 71.400],
  ["M9", 120.812, 73.400],
  ["M9", 127.062, 161.400],
  ["M9", 127.062, 163.400],
  ["M9", 127.062, 165.400],
  ["M9", 127.062, 167.400],
  ["M9", 127.062, 169.400],
  ["M9", 127.062, 171.400],
  ["M9", 127.062, 173.400],
  ["M9", 120.812, 161.400],
  ["M9", 120.812, 163.400],
  ["M9", 120.812, 165.400],
  ["M9", 120.812, 167.400],
  ["M9", 120.812, 169.400],
  ["M9", 120.812, 171.400],
  ["M9", 120.812, 173.400],
  ["M9", 127.062, 261.400],
  ["M9", 127.062, 263.400],
  ["M9", 127.062, 265.400],
  ["M9", 127.062, 267.400],
  ["M9", 127.062, 269.400],
  ["M9", 127.062, 271.400],
  ["M9", 127.062, 273.400],
  ["M9", 120.812, 261.400],
  ["M9", 120.812, 263.400],
  ["M9", 120.812, 265.400],
  ["M9", 120.812, 267.400],
  ["M9", 120.812, 269.400],
  ["M9", 120.812, 271.400],
  ["M9", 120.812, 273.400],
  ["M9", 177.062, 11.400],
  ["M9", 177.062, 13.400],
  ["M9", 177.062, 15.400],
  ["M9", 177.062, 17.400],
  ["M9", 177.062, 19.400],
  ["M9", 177.062, 21.400],
  ["M9", 177.062, 23.400],
  ["M9", 170.812, 11.400],
  ["M9", 170.812, 13.400],
  ["M9", 170.812, 15.400],
  ["M9", 170.812, 17.400],
  ["M9", 170.812, 19.400],
  ["M9", 170.812, 21.400],
  ["M9", 170.812, 23.400],
  ["M9", 177.062, 111.400],
  ["M9", 177.062, 113.400],
  ["M9", 177.062, 115.400],
  ["M9", 177.062, 117.400],
  ["M9", 177.062, 119.400],
  ["M9", 177.062, 121.400],
  ["M9", 177.062, 123.400],
  ["M9", 170.812, 111.400],
  ["M9", 170.812, 113.400],
  ["M9", 170.812, 115.400],
  ["M9", 170.812, 117.400],
  ["M9", 170.812, 119.400],
  ["M9", 170.812, 121.400],
  ["M9", 170.812, 123.400],
  ["M9", 177.062, 211.400],
  ["M9", 177.062, 213.400],
  ["M9", 177.062, 215.400],
  ["M9", 177.062, 217.400],
  ["M9", 177.062, 219.400],
  ["M9", 177.062, 221.400],
  ["M9", 177.062, 223.400],
  ["M9", 170.812, 211.400],
  ["M9", 170.812, 213.400],
  ["M9", 170.812, 215.400],
  ["M9", 170.812, 217.400],
  ["M9", 170.812, 219.400],
  ["M9", 170.812, 221.400],
  ["M9", 170.812, 223.400],
  ["M9", 177.062, 311.400],
  ["M9", 177.062, 313.400],
  ["M9", 177.062, 315.400],
  ["M9", 177.062, 317.400],
  ["M9", 177.062, 319.400],
  ["M9", 177.062, 321.400],
  ["M9", 177.062, 323.400],
  ["M9", 170.812, 311.400],
  ["M9", 170.812, 313.400],
  ["M9", 170.812, 315.400],
  ["M9", 170.812, 317.400],
  ["M9", 170.812, 319.400],
  ["M9", 170.812, 321.400],
  ["M9", 170.812, 323.400],
  ["M9", 227.062, 61.400],
  ["M9", 227.062, 63.400],
  ["M9", 227.062, 65.400],
  ["M9", 227.062, 67.400],
  ["M9", 227.062, 69.400],
  ["M9", 227.062, 71.400],
  ["M9", 227.062, 73.400],
  ["M9", 220.812, 61.400],
  ["M9", 220.812, 63.400],
  ["M9", 220.812, 65.400],
  ["M9", 220.812, 67.400],
  ["M9", 220.812, 69.400],
  ["M9", 220.812, 71.400],
  ["M9", 220.812, 73.400],
  ["M9", 227.062, 161.400],
  ["M9", 227.062, 163.400],
  ["M9", 227.062, 165.400],
  ["M9", 227.062, 167.400],
  ["M9", 227.062, 169.400],
  ["M9", 227.062, 171.400],
  ["M9", 227.062, 173.400],
  ["M9", 220.812, 161.400],
  ["M9", 220.812, 163.400],
  ["M9", 220.812, 165.400],
  ["M9", 220.812, 167.400],
  ["M9", 220.812, 169.400],
  ["M9", 220.812, 171.400],
  ["M9", 220.812, 173.400],
  ["M9", 227.062, 261.400],
  ["M9", 227.062, 263.400],
  ["M9", 227.062, 265.400],
  ["M9", 227.062, 267.400],
  ["M9", 227.062, 269.400],
  ["M9", 227.062, 271.400],
  ["M9", 227.062, 273.400],
  ["M9", 220.812, 261.400],
  ["M9", 220.812, 263.400],
  ["M9", 220.812, 265.400],
  ["M9", 220.812, 267.400],
  ["M9", 220.812, 269.400],
  ["M9", 220.812, 271.400],
  ["M9", 220.812, 273.400],
  ["M9", 277.062, 11.400],
  ["M9", 277.062, 13.400],
  ["M9", 277.062, 15.400],
  ["M9", 277.062, 17.400],
  ["M9", 277.062, 19.400],
  ["M9", 277.062, 21.400],
  ["M9", 277.062, 23.400],
  ["M9", 270.812, 11.400],
  ["M9", 270.812, 13.400],
  ["M9", 270.812, 15.400],
  ["M9", 270.812, 17.400],
  ["M9", 270.812, 19.400],
  ["M9", 270.812, 21.400],
  ["M9", 270.812, 23.400],
  ["M9", 277.062, 111.400],
  ["M9", 277.062, 113.400],
  ["M9", 277.062, 115.400],
  ["M9", 277.062, 117.400],
  ["M9", 277.062, 119.400],
  ["M9", 277.062, 121.400],
  ["M9", 277.062, 123.400],
  ["M9", 270.812, 111.400],
  ["M9", 270.812, 113.400],
  ["M9", 270.812, 115.400],
  ["M9", 270.812, 117.400],
  ["M9", 270.812, 119.400],
  ["M9", 270.812, 121.400],
  ["M9", 270.812, 123.400],
  ["M9", 277.062, 211.400],
  ["M9", 277.062, 213.400],
  ["M9", 277.062, 215.400],
  ["M9", 277.062, 217.400],
  ["M9", 277.062, 219.400],
  ["M9", 277.062, 221.400],
  ["M9", 277.062, 223.400],
  ["M9", 270.812, 211.400],
  ["M9", 270.812, 213.400],
  ["M9", 270.812, 215.400],
  ["M9", 270.812, 217.400],
  ["M9", 270.812, 219.400],
  ["M9", 270.812, 221.400],
  ["M9", 270.812, 223.400],
  ["M9", 277.062, 311.400],
  ["M9", 277.062, 313.400],
  ["M9", 277.062, 315.400],
  ["M9", 277.062, 317.400],
  ["M9", 277.062, 319.400],
  ["M9", 277.062, 321.400],
  ["M9", 277.062, 323.400],
  ["M9", 270.812, 311.400],
  ["M9", 270.812, 313.400],
  ["M9", 270.812, 315.400],
  ["M9", 270.812, 317.400],
  ["M9", 270.812, 319.400],
  ["M9", 270.812, 321.400],
  ["M9", 270.812, 323.400],
  ["M9", 327.062, 61.400],
  ["M9", 327.062, 63.400],
  ["M9", 327.062, 65.400],
  ["M9", 327.062, 67.400],
  ["M9", 327.062, 69.400],
  ["M9", 327.062, 71.400],
  ["M9", 327.062, 73.400],
  ["M9", 320.812, 61.400],
  ["M9", 320.812, 63.400],
  ["M9", 320.812, 65.400],
  ["M9", 320.812, 67.400],
  ["M9", 320.812, 69.400],
  ["M9", 320.812, 71.400],
  ["M9", 320.812, 73.400],
  ["M9", 327.062, 161.400],
  ["M9", 327.062, 163.400],
  ["M9", 327.062, 165.400],
  ["M9", 327.062, 167.400],
  ["M9", 327.062, 169.400],
  ["M9", 327.062, 171.400],
  ["M9", 327.062, 173.400],
  ["M9", 320.812, 161.400],
  ["M9", 320.812, 163.400],
  ["M9", 320.812, 165.400],
  ["M9", 320.812, 167.400],
  ["M9", 320.812, 169.400],
  ["M9", 320.812, 171.400],
  ["M9", 320.812, 173.400],
  ["M9", 327.062, 261.400],
  ["M9", 327.062, 263.400],
  ["M9", 327.062, 265.400],
  ["M9", 327.062, 267.400],
  ["M9", 327.062, 269.400],
  ["M9", 327.062, 271.400],
  ["M9", 327.062, 273.400],
  ["M9", 320.812, 261.400],
  ["M9", 320.812, 263.400],
  ["M9", 320.812, 265.400],
  ["M9", 320.812, 267.400],
  ["M9", 320.812, 269.400],
  ["M9", 320.812, 271.400],
  ["M9", 320.812, 273.400],
]
