name,figure,value
fbc,hold_slack_ns,-0.009976
fbc,period_ns,0.909
fbc,setup_slack_ns,-3.99093
