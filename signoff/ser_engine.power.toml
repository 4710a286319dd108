# Supply landings of the cluster's M7 straps on the engine's M6 straps
# Written by flow/power_sources.tcl from the engine's grid and the cluster's settings.
[power]
sources.VDD = [
  ["M6", 2.272, 1.693],
  ["M6", 2.272, 7.093],
  ["M6", 2.272, 12.493],
  ["M6", 2.272, 17.893],
  ["M6", 2.272, 23.293],
  ["M6", 2.272, 28.693],
  ["M6", 2.272, 34.093],
  ["M6", 2.272, 39.493],
  ["M6", 2.272, 44.893],
  ["M6", 2.272, 50.293],
  ["M6", 2.272, 55.693],
  ["M6", 2.272, 61.093],
  ["M6", 2.272, 66.493],
  ["M6", 2.272, 71.893],
  ["M6", 2.272, 77.293],
  ["M6", 2.272, 82.693],
  ["M6", 2.272, 88.093],
  ["M6", 2.272, 93.493],
  ["M6", 12.272, 1.693],
  ["M6", 12.272, 7.093],
  ["M6", 12.272, 12.493],
  ["M6", 12.272, 17.893],
  ["M6", 12.272, 23.293],
  ["M6", 12.272, 28.693],
  ["M6", 12.272, 34.093],
  ["M6", 12.272, 39.493],
  ["M6", 12.272, 44.893],
  ["M6", 12.272, 50.293],
  ["M6", 12.272, 55.693],
  ["M6", 12.272, 61.093],
  ["M6", 12.272, 66.493],
  ["M6", 12.272, 71.893],
  ["M6", 12.272, 77.293],
  ["M6", 12.272, 82.693],
  ["M6", 12.272, 88.093],
  ["M6", 12.272, 93.493],
  ["M6", 22.272, 1.693],
  ["M6", 22.272, 7.093],
  ["M6", 22.272, 12.493],
  ["M6", 22.272, 17.893],
  ["M6", 22.272, 23.293],
  ["M6", 22.272, 28.693],
  ["M6", 22.272, 34.093],
  ["M6", 22.272, 39.493],
  ["M6", 22.272, 44.893],
  ["M6", 22.272, 50.293],
  ["M6", 22.272, 55.693],
  ["M6", 22.272, 61.093],
  ["M6", 22.272, 66.493],
  ["M6", 22.272, 71.893],
  ["M6", 22.272, 77.293],
  ["M6", 22.272, 82.693],
  ["M6", 22.272, 88.093],
  ["M6", 22.272, 93.493],
  ["M6", 32.272, 1.693],
  ["M6", 32.272, 7.093],
  ["M6", 32.272, 12.493],
  ["M6", 32.272, 17.893],
  ["M6", 32.272, 23.293],
  ["M6", 32.272, 28.693],
  ["M6", 32.272, 34.093],
  ["M6", 32.272, 39.493],
  ["M6", 32.272, 44.893],
  ["M6", 32.272, 50.293],
  ["M6", 32.272, 55.693],
  ["M6", 32.272, 61.093],
  ["M6", 32.272, 66.493],
  ["M6", 32.272, 71.893],
  ["M6", 32.272, 77.293],
  ["M6", 32.272, 82.693],
  ["M6", 32.272, 88.093],
  ["M6", 32.272, 93.493],
  ["M6", 42.272, 1.693],
  ["M6", 42.272, 7.093],
  ["M6", 42.272, 12.493],
  ["M6", 42.272, 17.893],
  ["M6", 42.272, 23.293],
  ["M6", 42.272, 28.693],
  ["M6", 42.272, 34.093],
  ["M6", 42.272, 39.493],
  ["M6", 42.272, 44.893],
  ["M6", 42.272, 50.293],
  ["M6", 42.272, 55.693],
  ["M6", 42.272, 61.093],
  ["M6", 42.272, 66.493],
  ["M6", 42.272, 71.893],
  ["M6", 42.272, 77.293],
  ["M6", 42.272, 82.693],
  ["M6", 42.272, 88.093],
  ["M6", 42.272, 93.493],
  ["M6", 52.272, 1.693],
  ["M6", 52.272, 7.093],
  ["M6", 52.272, 12.493],
  ["M6", 52.272, 17.893],
  ["M6", 52.272, 23.293],
  ["M6", 52.272, 28.693],
  ["M6", 52.272, 34.093],
  ["M6", 52.272, 39.493],
  ["M6", 52.272, 44.893],
  ["M6", 52.272, 50.293],
  ["M6", 52.272, 55.693],
  ["M6", 52.272, 61.093],
  ["M6", 52.272, 66.493],
  ["M6", 52.272, 71.893],
  ["M6", 52.272, 77.293],
  ["M6", 52.272, 82.693],
  ["M6", 52.272, 88.093],
  ["M6", 52.272, 93.493],
  ["M6", 62.272, 1.693],
  ["M6", 62.272, 7.093],
  ["M6", 62.272, 12.493],
  ["M6", 62.272, 17.893],
  ["M6", 62.272, 23.293],
  ["M6", 62.272, 28.693],
  ["M6", 62.272, 34.093],
  ["M6", 62.272, 39.493],
  ["M6", 62.272, 44.893],
  ["M6", 62.272, 50.293],
  ["M6", 62.272, 55.693],
  ["M6", 62.272, 61.093],
  ["M6", 62.272, 66.493],
  ["M6", 62.272, 71.893],
  ["M6", 62.272, 77.293],
  ["M6", 62.272, 82.693],
  ["M6", 62.272, 88.093],
  ["M6", 62.272, 93.493],
  ["M6", 72.272, 1.693],
  ["M6", 72.272, 7.093],
  ["M6", 72.272, 12.493],
  ["M6", 72.272, 17.893],
  ["M6", 72.272, 23.293],
  ["M6", 72.272, 28.693],
  ["M6", 72.272, 34.093],
  ["M6", 72.272, 39.493],
  ["M6", 72.272, 44.893],
  ["M6", 72.272, 50.293],
  ["M6", 72.272, 55.693],
  ["M6", 72.272, 61.093],
  ["M6", 72.272, 66.493],
  ["M6", 72.272, 71.893],
  ["M6", 72.272, 77.293],
  ["M6", 72.272, 82.693],
  ["M6", 72.272, 88.093],
  ["M6", 72.272, 93.493],
  ["M6", 82.272, 1.693],
  ["M6", 82.272, 7.093],
  ["M6", 82.272, 12.493],
  ["M6", 82.272, 17.893],
  ["M6", 82.272, 23.293],
  ["M6", 82.272, 28.693],
  ["M6", 82.272, 34.093],
  ["M6", 82.272, 39.493],
  ["M6", 82.272, 44.893],
  ["M6", 82.272, 50.293],
  ["M6", 82.272, 55.693],
  ["M6", 82.272, 61.093],
  ["M6", 82.272, 66.493],
  ["M6", 82.272, 71.893],
  ["M6", 82.272, 77.293],
  ["M6", 82.272, 82.693],
  ["M6", 82.272, 88.093],
  ["M6", 82.272, 93.493],
  ["M6", 92.272, 1.693],
  ["M6", 92.272, 7.093],
  ["M6", 92.272, 12.493],
  ["M6", 92.272, 17.893],
  ["M6", 92.272, 23.293],
  ["M6", 92.272, 28.693],
  ["M6", 92.272, 34.093],
  ["M6", 92.272, 39.493],
  ["M6", 92.272, 44.893],
  ["M6", 92.272, 50.293],
  ["M6", 92.272, 55.693],
  ["M6", 92.272, 61.093],
  ["M6", 92.272, 66.493],
  ["M6", 92.272, 71.893],
  ["M6", 92.272, 77.293],
  ["M6", 92.272, 82.693],
  ["M6", 92.272, 88.093],
  ["M6", 92.272, 93.493],
  ["M6", 102.272, 1.693],
  ["M6", 102.272, 7.093],
  ["M6", 102.272, 12.493],
  ["M6", 102.272, 17.893],
  ["M6", 102.272, 23.293],
  ["M6", 102.272, 28.693],
  ["M6", 102.272, 34.093],
  ["M6", 102.272, 39.493],
  ["M6", 102.272, 44.893],
  ["M6", 102.272, 50.293],
  ["M6", 102.272, 55.693],
  ["M6", 102.272, 61.093],
  ["M6", 102.272, 66.493],
  ["M6", 102.272, 71.893],
  ["M6", 102.272, 77.293],
  ["M6", 102.272, 82.693],
  ["M6", 102.272, 88.093],
  ["M6", 102.272, 93.493],
  ["M6", 112.272, 1.693],
  ["M6", 112.272, 7.093],
  ["M6", 112.272, 12.493],
  ["M6", 112.272, 17.893],
  ["M6", 112.272, 23.293],
  ["M6", 112.272, 28.693],
  ["M6", 112.272, 34.093],
  ["M6", 112.272, 39.493],
  ["M6", 112.272, 44.893],
  ["M6", 112.272, 50.293],
  ["M6", 112.272, 55.693],
  ["M6", 112.272, 61.093],
  ["M6", 112.272, 66.493],
  ["M6", 112.272, 71.893],
  ["M6", 112.272, 77.293],
  ["M6", 112.272, 82.693],
  ["M6", 112.272, 88.093],
  ["M6", 112.272, 93.493],
  ["M6", 122.272, 1.693],
  ["M6", 122.272, 7.093],
  ["M6", 122.272, 12.493],
  ["M6", 122.272, 17.893],
  ["M6", 122.272, 23.293],
  ["M6", 122.272, 28.693],
  ["M6", 122.272, 34.093],
  ["M6", 122.272, 39.493],
  ["M6", 122.272, 44.893],
  ["M6", 122.272, 50.293],
  ["M6", 122.272, 55.693],
  ["M6", 122.272, 61.093],
  ["M6", 122.272, 66.493],
  ["M6", 122.272, 71.893],
  ["M6", 122.272, 77.293],
  ["M6", 122.272, 82.693],
  ["M6", 122.272, 88.093],
  ["M6", 122.272, 93.493],
  ["M6", 132.272, 1.693],
  ["M6", 132.272, 7.093],
  ["M6", 132.272, 12.493],
  ["M6", 132.272, 17.893],
  ["M6", 132.272, 23.293],
  ["M6", 132.272, 28.693],
  ["M6", 132.272, 34.093],
  ["M6", 132.272, 39.493],
  ["M6", 132.272, 44.893],
  ["M6", 132.272, 50.293],
  ["M6", 132.272, 55.693],
  ["M6", 132.272, 61.093],
  ["M6", 132.272, 66.493],
  ["M6", 132.272, 71.893],
  ["M6", 132.272, 77.293],
  ["M6", 132.272, 82.693],
  ["M6", 132.272, 88.093],
  ["M6", 132.272, 93.493],
]
sources.VSS = [
  ["M6", 3.008, 1.053],
  ["M6", 3.008, 6.453],
  ["M6", 3.008, 11.853],
  ["M6", 3.008, 17.253],
  ["M6", 3.008, 22.653],
  ["M6", 3.008, 28.053],
  ["M6", 3.008, 33.453],
  ["M6", 3.008, 38.853],
  ["M6", 3.008, 44.253],
  ["M6", 3.008, 49.653],
  ["M6", 3.008, 55.053],
  ["M6", 3.008, 60.453],
  ["M6", 3.008, 65.853],
  ["M6", 3.008, 71.253],
  ["M6", 3.008, 76.653],
  ["M6", 3.008, 82.053],
  ["M6", 3.008, 87.453],
  ["M6", 3.008, 92.853],
  ["M6", 13.008, 1.053],
  ["M6", 13.008, 6.453],
  ["M6", 13.008, 11.853],
  ["M6", 13.008, 17.253],
  ["M6", 13.008, 22.653],
  ["M6", 13.008, 28.053],
  ["M6", 13.008, 33.453],
  ["M6", 13.008, 38.853],
  ["M6", 13.008, 44.253],
  ["M6", 13.008, 49.653],
  ["M6", 13.008, 55.053],
  ["M6", 13.008, 60.453],
  ["M6", 13.008, 65.853],
  ["M6", 13.008, 71.253],
  ["M6", 13.008, 76.653],
  ["M6", 13.008, 82.053],
  ["M6", 13.008, 87.453],
  ["M6", 13.008, 92.853],
  ["M6", 23.008, 1.053],
  ["M6", 23.008, 6.453],
  ["M6", 23.008, 11.853],
  ["M6", 23.008, 17.253],
  ["M6", 23.008, 22.653],
  ["M6", 23.008, 28.053],
  ["M6", 23.008, 33.453],
  ["M6", 23.008, 38.853],
  ["M6", 23.008, 44.253],
  ["M6", 23.008, 49.653],
  ["M6", 23.008, 55.053],
  ["M6", 23.008, 60.453],
  ["M6", 23.008, 65.853],
  ["M6", 23.008, 71.253],
  ["M6", 23.008, 76.653],
  ["M6", 23.008, 82.053],
  ["M6", 23.008, 87.453],
  ["M6", 23.008, 92.853],
  ["M6", 33.008, 1.053],
  ["M6", 33.008, 6.453],
  ["M6", 33.008, 11.853],
  ["M6", 33.008, 17.253],
  ["M6", 33.008, 22.653],
  ["M6", 33.008, 28.053],
  ["M6", 33.008, 33.453],
  ["M6", 33.008, 38.853],
  ["M6", 33.008, 44.253],
  ["M6", 33.008, 49.653],
  ["M6", 33.008, 55.053],
  ["M6", 33.008, 60.453],
  ["M6", 33.008, 65.853],
  ["M6", 33.008, 71.253],
  ["M6", 33.008, 76.653],
  ["M6", 33.008, 82.053],
  ["M6", 33.008, 87.453],
  ["M6", 33.008, 92.853],
  ["M6", 43.008, 1.053],
  ["M6", 43.008, 6.453],
  ["M6", 43.008, 11.853],
  ["M6", 43.008, 17.253],
  ["M6", 43.008, 22.653],
  ["M6", 43.008, 28.053],
  ["M6", 43.008, 33.453],
  ["M6", 43.008, 38.853],
  ["M6", 43.008, 44.253],
  ["M6", 43.008, 49.653],
  ["M6", 43.008, 55.053],
  ["M6", 43.008, 60.453],
  ["M6", 43.008, 65.853],
  ["M6", 43.008, 71.253],
  ["M6", 43.008, 76.653],
  ["M6", 43.008, 82.053],
  ["M6", 43.008, 87.453],
  ["M6", 43.008, 92.853],
  ["M6", 53.008, 1.053],
  ["M6", 53.008, 6.453],
  ["M6", 53.008, 11.853],
  ["M6", 53.008, 17.253],
  ["M6", 53.008, 22.653],
  ["M6", 53.008, 28.053],
  ["M6", 53.008, 33.453],
  ["M6", 53.008, 38.853],
  ["M6", 53.008, 44.253],
  ["M6", 53.008, 49.653],
  ["M6", 53.008, 55.053],
  ["M6", 53.008, 60.453],
  ["M6", 53.008, 65.853],
  ["M6", 53.008, 71.253],
  ["M6", 53.008, 76.653],
  ["M6", 53.008, 82.053],
  ["M6", 53.008, 87.453],
  ["M6", 53.008, 92.853],
  ["M6", 63.008, 1.053],
  ["M6", 63.008, 6.453],
  ["M6", 63.008, 11.853],
  ["M6", 63.008, 17.253],
  ["M6", 63.008, 22.653],
  ["M6", 63.008, 28.053],
  ["M6", 63.008, 33.453],
  ["M6", 63.008, 38.853],
  ["M6", 63.008, 44.253],
  ["M6", 63.008, 49.653],
  ["M6", 63.008, 55.053],
  ["M6", 63.008, 60.453],
  ["M6", 63.008, 65.853],
  ["M6", 63.008, 71.253],
  ["M6", 63.008, 76.653],
  ["M6", 63.008, 82.053],
  ["M6", 63.008, 87.453],
  ["M6", 63.008, 92.853],
  ["M6", 73.008, 1.053],
  ["M6", 73.008, 6.453],
  ["M6", 73.008, 11.853],
  ["M6", 73.008, 17.253],
  ["M6", 73.008, 22.653],
  ["M6", 73.008, 28.053],
  ["M6", 73.008, 33.453],
  ["M6", 73.008, 38.853],
  ["M6", 73.008, 44.253],
  ["M6", 73.008, 49.653],
  ["M6", 73.008, 55.053],
  ["M6", 73.008, 60.453],
  ["M6", 73.008, 65.853],
  ["M6", 73.008, 71.253],
  ["M6", 73.008, 76.653],
  ["M6", 73.008, 82.053],
  ["M6", 73.008, 87.453],
  ["M6", 73.008, 92.853],
  ["M6", 83.008, 1.053],
  ["M6", 83.008, 6.453],
  ["M6", 83.008, 11.853],
  ["M6", 83.008, 17.253],
  ["M6", 83.008, 22.653],
  ["M6", 83.008, 28.053],
  ["M6", 83.008, 33.453],
  ["M6", 83.008, 38.853],
  ["M6", 83.008, 44.253],
  ["M6", 83.008, 49.653],
  ["M6", 83.008, 55.053],
  ["M6", 83.008, 60.453],
  ["M6", 83.008, 65.853],
  ["M6", 83.008, 71.253],
  ["M6", 83.008, 76.653],
  ["M6", 83.008, 82.053],
  ["M6", 83.008, 87.453],
  ["M6", 83.008, 92.853],
  ["M6", 93.008, 1.053],
  ["M6", 93.008, 6.453],
  ["M6", 93.008, 11.853],
  ["M6", 93.008, 17.253],
  ["M6", 93.008, 22.653],
  ["M6", 93.008, 28.053],
  ["M6", 93.008, 33.453],
  ["M6", 93.008, 38.853],
  ["M6", 93.008, 44.253],
  ["M6", 93.008, 49.653],
  ["M6", 93.008, 55.053],
  ["M6", 93.008, 60.453],
  ["M6", 93.008, 65.853],
  ["M6", 93.008, 71.253],
  ["M6", 93.008, 76.653],
  ["M6", 93.008, 82.053],
  ["M6", 93.008, 87.453],
  ["M6", 93.008, 92.853],
  ["M6", 103.008, 1.053],
  ["M6", 103.008, 6.453],
  ["M6", 103.008, 11.853],
  ["M6", 103.008, 17.253],
  ["M6", 103.008, 22.653],
  ["M6", 103.008, 28.053],
  ["M6", 103.008, 33.453],
  ["M6", 103.008, 38.853],
  ["M6", 103.008, 44.253],
  ["M6", 103.008, 49.653],
  ["M6", 103.008, 55.053],
  ["M6", 103.008, 60.453],
  ["M6", 103.008, 65.853],
  ["M6", 103.008, 71.253],
  ["M6", 103.008, 76.653],
  ["M6", 103.008, 82.053],
  ["M6", 103.008, 87.453],
  ["M6", 103.008, 92.853],
  ["M6", 113.008, 1.053],
  ["M6", 113.008, 6.453],
  ["M6", 113.008, 11.853],
  ["M6", 113.008, 17.253],
  ["M6", 113.008, 22.653],
  ["M6", 113.008, 28.053],
  ["M6", 113.008, 33.453],
  ["M6", 113.008, 38.853],
  ["M6", 113.008, 44.253],
  ["M6", 113.008, 49.653],
  ["M6", 113.008, 55.053],
  ["M6", 113.008, 60.453],
  ["M6", 113.008, 65.853],
  ["M6", 113.008, 71.253],
  ["M6", 113.008, 76.653],
  ["M6", 113.008, 82.053],
  ["M6", 113.008, 87.453],
  ["M6", 113.008, 92.853],
  ["M6", 123.008, 1.053],
  ["M6", 123.008, 6.453],
  ["M6", 123.008, 11.853],
  ["M6", 123.008, 17.253],
  ["M6", 123.008, 22.653],
  ["M6", 123.008, 28.053],
  ["M6", 123.008, 33.453],
  ["M6", 123.008, 38.853],
  ["M6", 123.008, 44.253],
  ["M6", 123.008, 49.653],
  ["M6", 123.008, 55.053],
  ["M6", 123.008, 60.453],
  ["M6", 123.008, 65.853],
  ["M6", 123.008, 71.253],
  ["M6", 123.008, 76.653],
  ["M6", 123.008, 82.053],
  ["M6", 123.008, 87.453],
  ["M6", 123.008, 92.853],
  ["M6", 133.008, 1.053],
  ["M6", 133.008, 6.453],
  ["M6", 133.008, 11.853],
  ["M6", 133.008, 17.253],
  ["M6", 133.008, 22.653],
  ["M6", 133.008, 28.053],
  ["M6", 133.008, 33.453],
  ["M6", 133.008, 38.853],
  ["M6", 133.008, 44.253],
  ["M6", 133.008, 49.653],
  ["M6", 133.008, 55.053],
  ["M6", 133.008, 60.453],
  ["M6", 133.008, 65.853],
  ["M6", 133.008, 71.253],
  ["M6", 133.008, 76.653],
  ["M6", 133.008, 82.053],
  ["M6", 133.008, 87.453],
  ["M6", 133.008, 92.853],
]
