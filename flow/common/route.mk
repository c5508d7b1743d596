# Global and detailed routing
