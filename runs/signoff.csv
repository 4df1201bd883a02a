name,figure,value
freesia_tm,excepted_endpoints,84850
freesia_tm,exceptions,18
freesia_tm,hold_slack_ns,-2.43778
freesia_tm,max_delays_ns,35
freesia_tm,period_ns,10
freesia_tm,setup_slack_ns,-2.15589
freesia_tm,timed_endpoints,198127
freesia_tm,wire_length_um,1.59134e+07
