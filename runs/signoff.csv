name,figure,value
column_partition,hold_slack_ns,0.044268
column_partition,period_ns,10
column_partition,setup_slack_ns,1.61873
pyrenees_tcon,hold_slack_ns,0.056746
pyrenees_tcon,period_ns,10
pyrenees_tcon,setup_slack_ns,2.75232
