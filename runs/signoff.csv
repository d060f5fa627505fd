name,figure,value
column_partition,hold_slack_ns,0.044268
column_partition,period_ns,10
column_partition,setup_slack_ns,1.61873
