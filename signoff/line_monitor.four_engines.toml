# what holds at four engines only; the three-engine derivative measures every sample's latency in the distributor

[[coverage.exclude]]
module = "latency_meter"
text = ["end else if (count != 4'd15) begin"]
reason = "engine 0's first counter write follows every first buffer read by exactly 6 cycles through the fixed pipeline (asserted in this module and in histogram_engine), so a measurement ends with count at 7 and the count never reaches 15; a core reset clears it"
